# ==============================================================================
# released_pins.tcl : signal pins moved to a released layout's places
# ==============================================================================

# Sourced after the pins are placed, with released_pins_def naming the DEF
# whose signal pins a later release keeps. The pin placer orders pins by the
# netlist, which a later release changes, so each pin is moved back to its
# released shape and place.
set block [ord::get_db_block]
set file  [open $released_pins_def r]
set text  [read $file]
close $file

set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set moved 0
foreach {all name layer x0 y0 x1 y1 status x y} [regexp -all -inline -- $pattern $section] {
    set name  [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "released pins: $name is not a port of this level"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    # DEF's FIXED is the database's FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr moved
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$moved != $signal_ports} {
    error "released pins: $moved pins read from $released_pins_def for $signal_ports signal ports"
}
puts "pins: $moved signal pins at their places in $released_pins_def"
