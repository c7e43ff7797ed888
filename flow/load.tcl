set_thread_count $::env(FLOW_THREADS)

proc run_hook {name args} {
  if {[llength [info commands hook_$name]]} {
    hook_$name {*}$args
  }
}

if {$::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# physical views
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}

# slow corner
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
}

proc write_stage {name} {
  set dir $::env(STAGE_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

# macros by instance path, with either hierarchy separator
proc find_macro {path master} {
  set pattern "^[string map {/ {[./]}} $path]$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}
