# ==============================================================================
# cell_changes.tcl : ECO cells against the released layout
# ==============================================================================

proc cell_connections {inst} {
    set pins {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$term getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

# One line a cell: name, master, x, y and its signal connections.
proc write_cell_places {block file_name} {
    set places [open $file_name w]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        puts $places [list [$inst getName] [[$inst getMaster] getName] $x $y [cell_connections $inst]]
    }
    close $places
}

# Counts what the ECO did to the released cells, and stops the stage if a
# released cell other than a filler moved or a hand-placed cell changed.
proc report_cell_changes {block file_name hand_cells} {
    set released [dict create]
    set places [open $file_name r]
    while {[gets $places line] >= 0} {
        dict set released [lindex $line 0] [lrange $line 1 end]
    }
    close $places

    set added 0
    set removed 0
    set resized 0
    set moved 0
    set rewired 0
    set current [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set current $name 1
        if {[string match FILLER* $master]} {
            continue
        }
        if {![dict exists $released $name]} {
            incr added
            puts "eco: added $name $master at [$inst getLocation]"
            continue
        }
        lassign [dict get $released $name] old_master x y pins
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
            puts "eco: moved $name from $x $y to [$inst getLocation]"
        }
        if {$old_master ne $master} {
            incr resized
            puts "eco: resized $name from $old_master to $master"
        }
        if {$pins ne [cell_connections $inst]} {
            incr rewired
            puts "eco: rewired $name"
            if {$name in $hand_cells} {
                error "eco: hand-placed cell $name changed"
            }
        }
    }
    dict for {name entry} $released {
        if {![dict exists $current $name] && ![string match FILLER* [lindex $entry 0]]} {
            incr removed
            puts "eco: removed $name [lindex $entry 0]"
        }
    }
    puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $rewired rewired"
    if {$moved > 0} {
        error "eco: $moved released cells moved"
    }
}
