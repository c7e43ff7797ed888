module hog_ring #(
  parameter logic [5:0] NODE_ID = 6'd1,
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_rst_early,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        clk,
  input  logic        rst,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  input  logic        stat_busy,
  input  logic [15:0] stat_frames,
  input  logic        evt_tag_error,
  input  logic        evt_frame_error
);

  import hog_pkg::*;

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_GEOMETRY = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;

  localparam logic [3:0] REVISION = 4'd2;

  // Each side of a crossing waits after its own reset until whatever the
  // reset cut short has crossed both ways, which takes up to four cycles of
  // each clock (200 ns). Behind a minimum reset of three cycles the counts
  // give 280 ns on the ring side and 270 ns on the core side.
  localparam int RING_RESTART_CYCLES = 4;
  localparam int CORE_RESTART_CYCLES = 24;

  localparam int CONFIG_WIDTH = 17;
  localparam int STATUS_WIDTH = 19;

  // flit fields
  logic [1:0]  in_op;
  logic [5:0]  in_node;
  logic [7:0]  in_address;
  logic [15:0] in_data;
  logic        own_flit;
  logic        register_write;
  logic        register_read;

  assign in_op = ring_in_data[31:30];
  assign in_node = ring_in_data[29:24];
  assign in_address = ring_in_data[23:16];
  assign in_data = ring_in_data[15:0];

  assign own_flit = ring_in_valid & (in_node == NODE_ID);
  assign register_write = own_flit & (in_op == OP_WRITE);
  assign register_read = own_flit & (in_op == OP_READ);

  // control and geometry
  logic       control_write;
  logic       control_enable;
  logic       control_lock;
  logic [7:0] geometry_width;
  logic [7:0] geometry_height;
  logic       geometry_write;
  logic       geometry_in_range;
  logic       geometry_refused;

  assign control_write = register_write & (in_address == ADDRESS_CONTROL);
  assign geometry_write = register_write & (in_address == ADDRESS_GEOMETRY);
  assign geometry_in_range = (in_data[7:0] >= MIN_WIDTH)
                           & (in_data[7:0] <= MAX_WIDTH)
                           & (in_data[15:8] >= MIN_HEIGHT)
                           & (9'(in_data[15:8]) <= 9'(MAX_HEIGHT));
  assign geometry_refused = geometry_write & (~geometry_in_range | control_lock);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_enable <= 1'b0;
    end else if (control_write) begin
      control_enable <= in_data[0];
    end
  end

  // Lock is set by a write of 1 and cleared only by the ring reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_lock <= 1'b0;
    end else if (control_write & in_data[1]) begin
      control_lock <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      geometry_width <= RESET_WIDTH;
      geometry_height <= RESET_HEIGHT;
    end else if (geometry_write & geometry_in_range & ~control_lock) begin
      geometry_width <= in_data[7:0];
      geometry_height <= in_data[15:8];
    end
  end

  // scratch, cleared only by the ring reset
  logic [15:0] scratch;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      scratch <= 16'd0;
    end else if (register_write & (in_address == ADDRESS_SCRATCH)) begin
      scratch <= in_data;
    end
  end

  // configuration crossing
  logic                    config_request;
  logic [CONFIG_WIDTH-1:0] config_held;
  logic                    config_acknowledge;
  logic [CONFIG_WIDTH-1:0] config_word;

  hog_word_sender #(
    .WIDTH          (CONFIG_WIDTH),
    .RESTART_CYCLES (RING_RESTART_CYCLES)
  ) u_config_sender (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .word        ({control_enable, geometry_height, geometry_width}),
    .load        (),
    .request     (config_request),
    .held        (config_held),
    .acknowledge (config_acknowledge)
  );

  hog_word_receiver #(
    .WIDTH          (CONFIG_WIDTH),
    .RESTART_CYCLES (CORE_RESTART_CYCLES)
  ) u_config_receiver (
    .clk         (clk),
    .rst         (rst),
    .request     (config_request),
    .held        (config_held),
    .acknowledge (config_acknowledge),
    .word        (config_word),
    .word_valid  (cfg_valid),
    .taken       ()
  );

  assign cfg_enable = config_word[16];
  assign cfg_height = config_word[15:8];
  assign cfg_width = config_word[7:0];

  // core events
  // An event in the loading cycle is kept for the next word.
  logic       status_load;
  logic [1:0] event_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pending <= 2'b00;
    end else if (status_load) begin
      event_pending <= {evt_tag_error, evt_frame_error};
    end else begin
      event_pending <= event_pending | {evt_tag_error, evt_frame_error};
    end
  end

  // status crossing
  logic                    status_request;
  logic [STATUS_WIDTH-1:0] status_held;
  logic                    status_acknowledge;
  logic [STATUS_WIDTH-1:0] status_word;
  logic                    status_valid;
  logic                    status_taken;

  hog_word_sender #(
    .WIDTH          (STATUS_WIDTH),
    .RESTART_CYCLES (CORE_RESTART_CYCLES)
  ) u_status_sender (
    .clk         (clk),
    .rst         (rst),
    .word        ({stat_busy, stat_frames, event_pending}),
    .load        (status_load),
    .request     (status_request),
    .held        (status_held),
    .acknowledge (status_acknowledge)
  );

  hog_word_receiver #(
    .WIDTH          (STATUS_WIDTH),
    .RESTART_CYCLES (RING_RESTART_CYCLES)
  ) u_status_receiver (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .request     (status_request),
    .held        (status_held),
    .acknowledge (status_acknowledge),
    .word        (status_word),
    .word_valid  (status_valid),
    .taken       (status_taken)
  );

  // status and sticky errors
  // Busy and the frame count read 0 until the first status word after a
  // ring reset, because the received word itself has no reset.
  logic        status_busy;
  logic [15:0] status_frames;
  logic [2:0]  error_event;
  logic [2:0]  error_clear;
  logic [2:0]  error_sticky;

  assign status_busy = status_valid & status_word[18];
  assign status_frames = status_valid ? status_word[17:2] : 16'd0;

  assign error_event = {status_taken & status_word[0],
                        status_taken & status_word[1],
                        geometry_refused};
  assign error_clear = (register_write & (in_address == ADDRESS_STATUS)) ? in_data[3:1] : 3'b000;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      error_sticky <= 3'b000;
    end else begin
      error_sticky <= (error_sticky & ~error_clear) | error_event;
    end
  end

  // register read
  logic [15:0] read_data;

  always_comb begin
    case (in_address)
      ADDRESS_IDENTITY: read_data = {ID_CODE, REVISION, 4'(LANES)};
      ADDRESS_CONTROL:  read_data = {14'd0, control_lock, control_enable};
      ADDRESS_GEOMETRY: read_data = {geometry_height, geometry_width};
      ADDRESS_STATUS:   read_data = {12'd0, error_sticky, status_busy};
      ADDRESS_FRAMES:   read_data = status_frames;
      ADDRESS_SCRATCH:  read_data = scratch;
      default:          read_data = 16'd0;
    endcase
  end

  // output stage, cleared a cycle ahead of the reset so that no flit leaves during it
  always_ff @(posedge ring_clk) begin
    if (ring_rst || ring_rst_early) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (register_read) begin
      ring_out_data <= {OP_RESPONSE, in_node, in_address, read_data};
    end else if (register_write) begin
      ring_out_data <= {OP_IDLE, 6'd0, 8'd0, 16'd0};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
