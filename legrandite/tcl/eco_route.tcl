# ECO route steps

namespace eval lg::eco {}

proc lg::eco::read_list {path} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    return [lmap line $lines { if {[string trim $line] eq ""} continue; set line }]
}

# One name a line, each a Tcl word
proc lg::eco::read_names {path} {
    return [lmap line [read_list $path] { lindex $line 0 }]
}

proc lg::eco::signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

# Tie the supply pins of new fillers to the block's supply nets, which filler placement leaves open
proc lg::eco::connect_fillers {block} {
    set supply [dict create]
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND} && ![dict exists $supply $type]} { dict set supply $type $net }
    }
    foreach inst [$block getInsts] {
        if {![string match ECOFILL_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[$iterm getNet] eq "NULL" && [dict exists $supply $type]} { $iterm connect [dict get $supply $type] }
        }
    }
}

proc lg::eco::fail {text} {
    puts "FAIL $text"
    error $text
}

# Read a database flat, with the names that a flat extraction and the timing workers use
proc lg::eco::read_flat {odb scratch_def} {
    read_db $odb
    if {[[ord::get_db] hasHierarchy]} {
        write_def $scratch_def
        foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
        odb::dbChip_destroy [[ord::get_db] getChip]
        [ord::get_db] setHierarchy 0
        read_def $scratch_def
    }

    # The clock tree builder escapes slashes that other names hold plain; make them all plain.
    set block [ord::get_db_block]
    set objects [concat [$block getInsts] [$block getNets]]
    set plain 0
    foreach object $objects {
        if {[regexp {(^|[^\\])/} [$object getName]]} { set plain 1; break }
    }
    if {!$plain} return
    foreach object $objects {
        set name [$object getName]
        if {[string first "\\/" $name] >= 0} { $object rename [string map [list "\\/" /] $name] }
    }
}

# Apply the moves, legalise, unroute the changed nets, fill, write
proc lg::eco::patch {odb moves_file protected_file prefix min_layer max_layer} {
    read_flat $odb $prefix.flat.def
    set block [ord::get_db_block]
    set db [ord::get_db]
    set protected [dict create]
    foreach name [read_names $protected_file] { dict set protected $name 1 }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} { dict set protected [$net getName] 1 }
    }
    set_routing_layers -signal $min_layer-$max_layer

    # Start the incremental global router before any edit
    global_route -start_incremental

    set changed [dict create]
    set downsized [dict create]
    set freed {}
    set removed {}
    foreach move [read_list $moves_file] {
        lassign $move kind name target expected
        switch $kind {
            downsize {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { fail "downsize: no instance $name" }
                if {[[$inst getMaster] getName] ne $expected} {
                    fail "downsize: $name is [[$inst getMaster] getName], expected $expected"
                }
                set master [$db findMaster $target]
                if {$master eq "NULL"} { fail "downsize: no master $target" }
                set location [$inst getLocation]
                set nets [signal_nets $inst]
                if {![$inst swapMaster $master]} { fail "downsize: $name cannot take $target" }
                if {[$inst getLocation] ne $location} { $inst setLocation {*}$location }
                dict set downsized $name $location
                foreach net $nets { dict set changed [$net getName] 1 }
            }
            remove_buffer {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { fail "remove_buffer: no instance $name" }
                if {[[$inst getMaster] getName] ne $expected} {
                    fail "remove_buffer: $name is [[$inst getMaster] getName], expected $expected"
                }
                set input NULL
                set output NULL
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
                    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
                    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
                }
                if {$input eq "NULL" || $output eq "NULL"} { fail "remove_buffer: $name is not a connected buffer" }
                if {[llength [$output getBTerms]] > 0} { fail "remove_buffer: $name drives a port" }
                set box [$inst getBBox]
                lappend freed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set loads {}
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
                }
                odb::dbInst_destroy $inst
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $input
                }
                dict unset changed [$output getName]
                lappend removed [$output getName]
                odb::dbNet_destroy $output
                dict set changed [$input getName] 1
            }
            reroute {
                set net [$block findNet $name]
                if {$net eq "NULL"} { fail "reroute: no net $name" }
                dict set changed $name 1
            }
            default { fail "unknown move $kind" }
        }
    }
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net isSpecial] || [dict exists $protected $name]} { fail "changed net $name is held (special, dont_touch or clock)" }
    }

    # Legalise with every unchanged cell locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $downsized [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set status [catch { detailed_placement } message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$status} { fail "legalisation failed ($message)" }
    dict for {name location} $downsized {
        if {[[$block findInst $name] getLocation] ne $location} { fail "legalisation moved the downsized cell $name" }
    }
    if {[catch { check_placement } message]} { fail "placement is not legal ($message)" }

    # Unroute the changed nets and route them globally
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    save_guides $block [dict keys $changed] $prefix.guide

    # Fill new gaps, keeping the sites of removed buffers free
    set fillers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} { lappend fillers [$master getName] }
    }
    set keep_free [lmap box $freed { odb::dbBlockage_create $block {*}$box }]
    if {[llength $fillers] > 0} { filler_placement -prefix ECOFILL_ $fillers }
    foreach blockage $keep_free { odb::dbBlockage_destroy $blockage }
    connect_fillers $block

    foreach name [dict keys $changed] { puts "CHANGED $name" }
    foreach box $freed { puts "FREED $box" }
    foreach name $removed { puts "REMOVED $name" }
    write_db $prefix.odb
    write_def $prefix.def
    puts "PATCHED [dict size $changed]"
}

# Write the guides of the nets to route for the scratch session
proc lg::eco::save_guides {block names path} {
    set stream [open $path w]
    foreach name $names {
        set guides [[$block findNet $name] getGuides]
        if {[llength $guides] == 0} { puts "GUIDELESS $name" }
        puts $stream "$name\n("
        foreach guide $guides {
            set box [$guide getBox]
            puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $stream ")"
    }
    close $stream
}

# Unroute the nets that a failed check named, keeping the rest of a routed result
proc lg::eco::unroute {odb names_file prefix} {
    read_flat $odb $prefix.flat.def
    set block [ord::get_db_block]
    set names [read_names $names_file]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "unroute: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "CHANGED $name"
    }
    save_guides $block $names $prefix.guide
    write_db $prefix.odb
    write_def $prefix.def
    puts "PATCHED [llength $names]"
}

# Make the named nets special wiring, patches too, so that the router keeps them at little cost
proc lg::eco::hold {block far_file patch_file} {
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach name [read_names $far_file] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "hold: no net $name" }
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        if {$wire ne "NULL"} {
            $path_itr begin $wire
            while {[$path_itr getNextPath $path]} {
                while {[$path_itr getNextShape $path_shape]} {
                    set shape [odb::dbWirePathShape_shape_get $path_shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} { set via [$shape getVia] }
                        lassign [$shape getViaXY] x y
                        odb::dbSBox_create $swire $via $x $y NONE
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                    }
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
    }

    # Add the patches, which the path iterator does not give
    set tech [ord::get_db_tech]
    foreach line [read_list $patch_file] {
        lassign $line name layer x1 y1 x2 y2
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} { fail "hold: no special net $name for a patch" }
        odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
}

# True if a box (dbBox or Rect) meets one of the windows, edges included
proc lg::eco::meets {box windows} {
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMin] <= $x2 && $x1 <= [$box xMax] && [$box yMin] <= $y2 && $y1 <= [$box yMax]} { return 1 }
    }
    return 0
}

# Keep only what meets the windows, and make their bounding box the die on the same global cells
proc lg::eco::crop {block windows dropped} {
    foreach name $dropped {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "crop: no net $name" }
        odb::dbNet_destroy $net
    }
    set kept 0
    foreach inst [$block getInsts] {
        if {[meets [$inst getBBox] $windows]} { incr kept } else { odb::dbInst_destroy $inst }
    }
    foreach bterm [$block getBTerms] {
        if {![meets [$bterm getBBox] $windows]} { odb::dbBTerm_destroy $bterm }
    }
    foreach obstruction [$block getObstructions] {
        if {![meets [$obstruction getBBox] $windows]} { odb::dbObstruction_destroy $obstruction }
    }
    foreach row [$block getRows] {
        if {![meets [$row getBBox] $windows]} { odb::dbRow_destroy $row }
    }

    # Clip special wiring, supplies and held nets alike, to the windows
    set clipped 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![meets $box $windows]} {
                    odb::dbSBox_destroy $box
                    continue
                }
                if {[$box isVia]} continue
                set inside 0
                foreach window $windows {
                    lassign $window x1 y1 x2 y2
                    if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} { set inside 1; break }
                }
                if {$inside} continue
                set layer [$box getTechLayer]
                set kind [$box getWireShapeType]
                foreach window $windows {
                    lassign $window x1 y1 x2 y2
                    set low_x [expr {max([$box xMin], $x1)}]
                    set low_y [expr {max([$box yMin], $y1)}]
                    set high_x [expr {min([$box xMax], $x2)}]
                    set high_y [expr {min([$box yMax], $y2)}]
                    if {$low_x < $high_x && $low_y < $high_y} {
                        odb::dbSBox_create $swire $layer $low_x $low_y $high_x $high_y $kind
                    }
                }
                odb::dbSBox_destroy $box
                incr clipped
            }
        }
    }

    # The die becomes the windows' bounding box, which lies on global-cell boundaries, and the grid keeps
    # its step and phase so that the guides still fall on whole global cells.
    lassign [lindex $windows 0] x1 y1 x2 y2
    foreach window $windows {
        lassign $window low_x low_y high_x high_y
        set x1 [expr {min($x1, $low_x)}]
        set y1 [expr {min($y1, $low_y)}]
        set x2 [expr {max($x2, $high_x)}]
        set y2 [expr {max($y2, $high_y)}]
    }
    set grid [$block getGCellGrid]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
        fail "crop: the block needs a global-cell grid of one pattern in x and one in y"
    }
    lassign [$grid getGridPatternX 0] origin_x count_x step_x
    lassign [$grid getGridPatternY 0] origin_y count_y step_y

    # Widen the die to every kept cell, blockage and row, on whole global cells inside the old die. The
    # global router crashes on a macro that reaches past the die.
    set die [$block getDieArea]
    foreach object [concat [$block getInsts] [$block getObstructions] [$block getRows]] {
        set box [$object getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set x1 [expr {max([$die xMin], $origin_x + (($x1 - $origin_x) / $step_x) * $step_x)}]
    set y1 [expr {max([$die yMin], $origin_y + (($y1 - $origin_y) / $step_y) * $step_y)}]
    set x2 [expr {min([$die xMax], $origin_x + (($x2 - $origin_x + $step_x - 1) / $step_x) * $step_x)}]
    set y2 [expr {min([$die yMax], $origin_y + (($y2 - $origin_y + $step_y - 1) / $step_y) * $step_y)}]
    if {($x1 - $origin_x) % $step_x != 0 || ($y1 - $origin_y) % $step_y != 0} {
        fail "crop: window corner $x1 $y1 is not on a global-cell boundary"
    }
    $block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
    $grid resetGrid
    $grid addGridPatternX $x1 [expr {($x2 - $x1) / $step_x}] $step_x
    $grid addGridPatternY $y1 [expr {($y2 - $y1) / $step_y}] $step_y
    puts "CROPPED [llength $windows] windows, die $x1 $y1 $x2 $y2, $kept instances, [llength $dropped] nets dropped, $clipped special wires clipped"
}

# Route the changed nets in a session read from the DEF, in which held nets near them are FIXED
proc lg::eco::scratch {odb def routed_file far_file patch_file guide_file keepout_file window_file dropped_file prefix
                       min_layer max_layer threads end_iter seed} {
    # The router crashes on a database read from .odb, so the block is read again from its DEF.
    read_db $odb
    foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
    odb::dbChip_destroy [[ord::get_db] getChip]
    [ord::get_db] setHierarchy 0
    read_def $def
    set block [ord::get_db_block]

    set held 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr held }
    }
    hold $block $far_file $patch_file
    set routed [dict create]
    foreach name [read_names $routed_file] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "scratch: no net $name" }
        if {[$net getWire] ne "NULL"} { fail "scratch: net $name still has wiring" }
        dict set routed $name 1
    }
    puts "HELD $held, [llength [read_list $far_file]] of them as special wiring"

    if {$window_file ne ""} {
        crop $block [read_list $window_file] [read_names $dropped_file]
    }

    # Where the checker found a new wire too close to a net that stays held, a blockage over the gap
    # keeps the next route a spacing away.
    if {$keepout_file ne ""} {
        set tech [ord::get_db_tech]
        foreach line [read_list $keepout_file] {
            lassign $line layer x1 y1 x2 y2
            odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
    }

    set_routing_layers -signal $min_layer-$max_layer
    if {$guide_file ne ""} {
        read_guides $guide_file
    } else {
        global_route
    }

    set_thread_count $threads
    set options [list -output_drc $prefix.drc -verbose 1]
    if {$end_iter > 0} { lappend options -droute_end_iter $end_iter }
    # The seed shuffles the router's net order only when it is given a number of swaps too.
    if {$seed >= 0} { lappend options -or_seed $seed -or_k [dict size $routed] }
    if {[catch { detailed_route {*}$options } message]} {
        puts "ROUTER_ERROR [string map {\n { }} $message]"
        return
    }
    puts "ROUTER_VIOLATIONS [drt::detailed_route_num_drvs]"
    write_def $prefix.def
}

# Put the new wiring into the patched database and write the result
proc lg::eco::splice {odb splice_def routed_file pin_file prefix dump_file} {
    read_db $odb
    set block [ord::get_db_block]
    read_def -floorplan_initialize $splice_def
    foreach name [read_names $routed_file] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { puts "UNROUTED $name" }
    }
    write_db $prefix.odb
    write_def $prefix.def
    dump $block $dump_file [read_names $pin_file]
    puts "SPLICED"
}

# Place a box of a master's own coordinates on the die
proc lg::eco::place {inst x1 y1 x2 y2} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
        MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
        MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
        R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
        default { fail "[$inst getName]: orientation [$inst getOrient] is not supported by the open check" }
    }
}

# Write every signal net's wiring, and the pins of the given nets, for the checks
proc lg::eco::dump {block file pin_nets} {
    set stream [open $file w]
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set vias [dict create]
    puts $stream "U\t[$block getDbUnitsPerMicron]"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        puts $stream "N\t[$net getName]\t[$net getSigType]\t[$net isDoNotTouch]"
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set length 0
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            set point [odb::dbWirePath_point_get $path]
            set x [$point getX]
            set y [$point getY]
            while {[$path_itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set point [odb::dbWirePathShape_point_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set name [$via getName]
                    if {![dict exists $vias $name]} {
                        dict set vias $name 1
                        foreach box [$via getBoxes] {
                            puts $stream "D\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
                        }
                    }
                    lassign [$shape getViaXY] via_x via_y
                    puts $stream "V\t$name\t$via_x\t$via_y"
                } else {
                    incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
                    puts $stream "S\t[[$shape getTechLayer] getName]\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
                }
                set x [$point getX]
                set y [$point getY]
            }
        }
        puts $stream "L\t$length"
    }

    # Pins of the routed nets
    foreach name $pin_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        puts $stream "Q\t$name"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box isVia]} continue
                    set placed [place $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    puts $stream "P\t$pin\t[[$box getTechLayer] getName]\t[join $placed \t]"
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $stream "P\t[$bterm getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
                }
            }
        }
    }
    puts $stream "END"
    close $stream

    # The path iterator passes over patches, so the wiring is also written as DEF, which holds them.
    write_def $file.def
}

proc lg::eco::dump_database {odb dump_file pin_file} {
    read_flat $odb $dump_file.flat.def
    dump [ord::get_db_block] $dump_file [expr {$pin_file eq "" ? {} : [read_names $pin_file]}]
    puts "DUMPED"
}

# Run the router's checker with tiles of the given sizes in um, one report each
proc lg::eco::check {odb prefix tiles} {
    read_flat $odb $prefix.flat.def
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    }
    if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
    set grid [$block getGCellGrid]
    set die [$block getDieArea]

    # The checker works on tiles of 7 by 7 global cells and reports false markers at tile edges.
    foreach tile $tiles {
        set step [expr {min(int($tile * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
        $grid resetGrid
        $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
        $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
        drt::check_drc -output_file $prefix.$tile.rpt -marker_name lg$tile
        puts "MARKERS $tile [[$block findMarkerCategory lg$tile] getMarkerCount]"
    }
}
