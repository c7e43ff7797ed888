# The pins come from the pin contract, as fixed shapes on the layers and at
# the places that chip integration holds. The grid makes the supply pins.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set contract [open $::env(PIN_CONTRACT)]
set text [read $contract]
close $contract

# one entry per pin, from its name to the semicolon that ends it
set entries {}
set inside 0
foreach line [split $text \n] {
  if {[regexp {^PINS } $line]} {
    set inside 1
  } elseif {[regexp {^END PINS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^    - (\S+) \+ NET } $line -> name]} {
    lappend entries $name $line
  } elseif {$inside && [llength $entries]} {
    lset entries end "[lindex $entries end] $line"
  }
}

set placed 0
foreach {name body} $entries {
  if {[string match {*+ SPECIAL*} $body]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin contract: $name is not a port of the design"
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body -> layer x1 y1 x2 y2]
    || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $body -> x y]} {
    error "pin contract: $name has no shape on one layer at an unturned place"
  }
  if {[llength [$bterm getBPins]]} {
    error "pin contract: $name is placed twice"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus FIRM
  incr placed
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pin contract: port [$bterm getName] has no pin"
  }
}
puts "pins: $placed from the pin contract $::env(PIN_CONTRACT)"
