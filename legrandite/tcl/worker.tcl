# Timing worker

namespace eval lg {
    variable removed [dict create]
    variable cache [dict create]
    variable reported [dict create]
    variable pending [dict create]
    variable stale [dict create]
    variable named_cells [dict create]
    variable named_nets [dict create]
    variable setup
}

# Request loop

# Serve requests until stdin closes. A request is "CALL ID SIZE" and SIZE bytes of Tcl. What the script
# prints goes to stdout, and a line that starts with \x1e closes it.
proc lg::serve {} {
    fconfigure stdin -translation binary -buffering none
    lg::own_stdout
    while {[gets stdin header] >= 0} {
        if {![regexp {^CALL (\S+) (\d+)$} $header -> id size]} {
            puts "\x1eLG-ERR bad request '$header'"
            puts "\x1eLG-END - error"
            continue
        }
        set script [encoding convertfrom utf-8 [read stdin $size]]
        variable cache [dict create]
        set status [catch { uplevel #0 $script; lg::settle } message options]
        flush stdout
        flush $::lg::out
        if {$status == 1} {
            foreach line [split [dict get $options -errorinfo] \n] { puts "\x1eLG-ERR $line" }
            puts "\x1eLG-END $id error"
        } else {
            puts "\x1eLG-END $id ok"
        }
        flush $::lg::out
    }
}

# OpenROAD's stdout channel repeats or drops pieces of long writes, to a pipe or a file. Send what is
# printed to stdout through a channel of our own on the same descriptor instead.
proc lg::own_stdout {} {
    variable out [open /dev/stdout w]
    fconfigure $out -buffering line -translation lf -encoding utf-8
    rename ::puts ::lg::tcl_puts
    proc ::puts {args} {
        set options {}
        if {[lindex $args 0] eq "-nonewline"} {
            set options -nonewline
            set args [lrange $args 1 end]
        }
        switch [llength $args] {
            1 { set channel stdout }
            2 { set channel [lindex $args 0] }
            default { error {wrong # args: should be "puts ?-nonewline? ?channelId? string"} }
        }
        if {$channel eq "stdout"} { set channel $::lg::out }
        ::lg::tcl_puts {*}$options $channel [lindex $args end]
    }
}

# Ask the coordinator for a file; the answer is "OK PATH" or "ERROR MESSAGE".
proc lg::ask {args} {
    puts "\x1eLG-ASK [join $args \x1f]"
    flush $::lg::out
    if {[gets stdin answer] < 0} { error "coordinator closed the pipe" }
    if {![regexp {^OK (.*)$} $answer -> path]} { error [string range $answer 6 end] }
    return $path
}

# Loading

proc lg::load {setup} {
    set ::lg::setup $setup
    suppress_message STA 1212
    foreach lib [dict get $setup libs] { read_liberty $lib }

    # Read the layout
    if {[dict get $setup odb] ne ""} {
        read_db [dict get $setup odb]
    } else {
        foreach lef [dict get $setup lefs] { read_lef $lef }
        read_def [dict get $setup def]
    }
    lg::flatten [dict get $setup scratch]
    lg::read_spef [dict get $setup spef]

    # Source the port-budget helper
    if {[dict get $setup helper] ne ""} { uplevel #0 [list source [dict get $setup helper]] }
    set ::clock_tree_built 1

    lg::wrap_sdc_commands
    lg::constrain $setup

    # The timer keeps each net's reduced model once the SDC has asked for an arrival, and a later set_load
    # would not reach it. Read the parasitics again so that every load the SDC set is in them.
    lg::read_spef [dict get $setup spef]

    set_cmd_units -time ps -capacitance fF
    # Ask for a slack before any endpoint list, or the inferred clock-gating checks are left out.
    sta::worst_slack_cmd max
    lg::find_named [file join [dict get $setup scratch] effective.sdc]
    return
}

# Note the instances and nets that the constraints name, from the timer's own copy of them. These must
# keep their objects through an edit, or the constraint on them is lost.
proc lg::find_named {path} {
    variable named_cells
    variable named_nets
    write_sdc -no_timestamp $path
    set stream [open $path r]
    set text [read $stream]
    close $stream
    foreach {-> kind names} [regexp -all -inline {get_(cells|pins|nets) \{([^\}]*)\}} $text] {
        foreach name [split [string trim $names]] {
            if {$name eq ""} continue
            set name [string map {\\ {}} $name]
            switch $kind {
                cells { dict set named_cells $name 1 }
                pins { dict set named_cells [string range $name 0 [expr {[string last / $name] - 1}]] 1 }
                nets { dict set named_nets $name 1 }
            }
        }
    }
}

proc lg::named {} {
    variable named_cells
    variable named_nets
    set lines [concat [lmap name [dict keys $named_cells] { string cat "SDC cell " $name }] \
        [lmap name [dict keys $named_nets] { string cat "SDC net " $name }]]
    if {[llength $lines]} { puts [join $lines \n] }
}

# Flatten a hierarchical database through DEF and drop escaped slashes from names, so that names and
# SPEF match what a flat extraction of the same layout writes.
proc lg::flatten {scratch} {
    if {[[ord::get_db] hasHierarchy]} {
        set def [file join $scratch flat.def]
        write_def $def
        foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }
        odb::dbChip_destroy [[ord::get_db] getChip]
        [ord::get_db] setHierarchy 0
        read_def $def
    }
    set block [ord::get_db_block]
    set named [concat [$block getInsts] [$block getNets]]
    if {[lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0} {
        foreach one $named {
            if {[regsub -all {\\/} [$one getName] / plain]} { $one rename $plain }
        }
    }
}

proc lg::wrap_sdc_commands {} {
    if {[info commands ::lg::real_clock_latency] ne ""} return

    # Drop clock latencies on pins. They are targets for the tree builder and would make the clock
    # ideal from that pin on.
    rename ::sta::set_clock_latency_cmd ::lg::real_clock_latency
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} { ::lg::real_clock_latency $clock $pin {*}$args }
    }

    # Skip loads on supply ports. 'get_ports *' holds them, and a load there crashes the timer.
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::lg::real_$command
        proc ::sta::set_$command {port args} [format {
            if {[port_direction $port] ni {power ground}} { ::lg::real_%s $port {*}$args }
        } $command]
    }
}

proc lg::constrain {setup} {
    dict for {name value} [dict get $setup vars] {
        set ::$name $value
        set ::env($name) $value
    }

    # Source the mode's SDC from the configuration's folder
    set here [pwd]
    cd [dict get $setup root]
    foreach file [dict get $setup sdcs] {
        if {[catch { uplevel #0 [list source $file] } message]} {
            set line ?
            regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
            cd $here
            error "$file:$line: $message"
        }
    }
    cd $here

    # Time as sign-off does
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Read SPEF with the divider that the file states; a flat layout's file uses | so that / stays in names.
proc lg::read_spef {path args} {
    if {[llength $args] > 1 || ([llength $args] == 1 && [lindex $args 0] ne "-increment")} {
        error "usage: lg::read_spef PATH ?-increment?"
    }
    set divider [lg::spef_divider $path]
    sta::set_path_divider $divider
    set status [catch { ::read_spef $path } message]
    sta::set_path_divider /
    if {$status} { error "$path: $message" }
    variable cache [dict create]
    if {$args eq ""} { lg::ask spef $path }
    return
}

proc lg::spef_divider {path} {
    set stream [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $stream }
    set divider ""
    for {set count 0} {$count < 200 && [gets $stream line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    if {$divider eq ""} { error "$path: no *DIVIDER line in the header" }
    return $divider
}

# Figures

proc lg::ps {value} {
    if {![string is double -strict $value] || abs($value) >= 1e20} { return - }
    return [format %.4f $value]
}

# Walk every timed endpoint once per request; edits clear the cache.
proc lg::measure {} {
    variable cache
    lg::settle
    if {[dict exists $cache endpoints]} { return }
    set rows {}
    set setup_wns ""
    set hold_wns ""
    set setup_tns 0.0
    set hold_tns 0.0
    set setup_viol 0
    set hold_viol 0
    foreach pin [sta::endpoints] {
        set setup [lg::ps [get_property $pin slack_max]]
        set hold [lg::ps [get_property $pin slack_min]]
        if {$setup eq "-" && $hold eq "-"} continue
        lappend rows [list [get_full_name $pin] $setup $hold]
        if {$setup ne "-"} {
            if {$setup_wns eq "" || $setup < $setup_wns} { set setup_wns $setup }
            if {$setup < 0} {
                set setup_tns [expr {$setup_tns + $setup}]
                incr setup_viol
            }
        }
        if {$hold ne "-"} {
            if {$hold_wns eq "" || $hold < $hold_wns} { set hold_wns $hold }
            if {$hold < 0} {
                set hold_tns [expr {$hold_tns + $hold}]
                incr hold_viol
            }
        }
    }
    if {$setup_wns eq "" || $hold_wns eq ""} { error "no endpoint has a setup and a hold check: nothing is timed" }
    dict set cache endpoints $rows
    set setup_tns [format %.4f $setup_tns]
    set hold_tns [format %.4f $hold_tns]
    dict set cache totals [list $setup_wns $setup_tns $hold_wns $hold_tns $setup_viol $hold_viol]
}

proc lg::summary {} {
    variable cache
    lg::measure
    lg::limits
    lassign [dict get $cache totals] setup_wns setup_tns hold_wns hold_tns setup_viol hold_viol
    set counts {}
    foreach kind {slew cap fanout} { lappend counts [dict size [dict get $cache $kind]] }
    lassign $counts slew cap fanout
    puts "SUMMARY setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns\
        setup_viol $setup_viol hold_viol $hold_viol slew_viol $slew cap_viol $cap fanout_viol $fanout"
}

# With -changed, print only endpoints whose slacks differ from the last report.
proc lg::endpoints {args} {
    variable cache
    variable reported
    if {$args ni {{} -changed}} { error "usage: lg::endpoints ?-changed?" }
    lg::measure
    if {$args eq ""} { set reported [dict create] }
    set lines {}
    set seen [dict create]
    foreach row [dict get $cache endpoints] {
        lassign $row pin setup hold
        dict set seen $pin 1
        set known [expr {[dict exists $reported $pin] && [dict get $reported $pin] eq [list $setup $hold]}]
        if {$args eq "-changed" && $known} continue
        dict set reported $pin [list $setup $hold]
        lappend lines "EP $pin $setup $hold"
    }
    if {$args eq ""} {
        dict for {pin kind} [lg::margin_pins] { lappend lines "EK $pin $kind" }
    } else {
        foreach pin [dict keys $reported] {
            if {![dict exists $seen $pin]} {
                dict unset reported $pin
                lappend lines "EP $pin - -"
            }
        }
    }
    if {[llength $lines]} { puts [join $lines \n] }
}

# Endpoints that get the extra margin: macro pins, and enables of cells that drive a clock (clock gates).
proc lg::margin_pins {} {
    variable margin
    if {[info exists margin]} { return $margin }
    set margin [dict create]
    set gates [dict create]
    foreach pin [sta::endpoints] {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        set db [sta::sta_to_db_inst $inst]
        if {[[$db getMaster] isBlock]} {
            dict set margin [get_full_name $pin] macro
            continue
        }
        if {[sta::is_clock $pin]} continue
        if {![dict exists $gates $inst]} {
            set drives 0
            foreach term [$db getITerms] {
                if {[$term getIoType] ne "OUTPUT"} continue
                set out [$inst find_pin [[$term getMTerm] getName]]
                if {$out ne "NULL" && [sta::is_clock $out]} { set drives 1 }
            }
            dict set gates $inst $drives
        }
        if {[dict get $gates $inst]} { dict set margin [get_full_name $pin] clock_gate }
    }
    return $margin
}

# Violating pins of each electrical limit, parsed from the timer's own check report.
proc lg::limits {} {
    variable cache
    lg::settle
    if {[dict exists $cache slew]} { return }
    foreach {kind flag} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
        sta::redirect_string_begin
        set status [catch { report_check_types $flag -violators -no_line_splits -digits 6 } message]
        set text [sta::redirect_string_end]
        if {$status} { error "report_check_types $flag: $message" }
        set worst [dict create]
        foreach line [split $text \n] {
            if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit|^-+$} $line]} continue
            if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)?\s*\(VIOLATED\)$} $line -> pin limit value]} {
                if {[dict exists $worst $pin]} {
                    lassign [dict get $worst $pin] seen_limit seen_value
                    if {$seen_limit - $seen_value <= $limit - $value} continue
                }
                dict set worst $pin [list $limit $value]
                continue
            }
            error "report_check_types $flag: cannot read the line '$line'"
        }
        dict set cache $kind $worst
    }
}

proc lg::electrical {} {
    variable cache
    lg::limits
    set lines {}
    foreach kind {slew cap fanout} {
        dict for {pin row} [dict get $cache $kind] {
            lassign $row limit value
            lappend lines "EL $pin $kind $value $limit"
        }
    }
    if {[llength $lines]} { puts [join $lines \n] }
}

proc lg::pins {names} {
    lg::settle
    set scene [sta::cmd_scene]
    set lines {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "no pin $name" }
        set load -
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        if {$net ne "NULL" && $net ne ""} {
            set load [format %.4f [sta::capacitance_sta_ui [sta::Net_capacitance $net $scene max]]]
        }
        lappend lines "PIN $name [lg::ps [get_property $pin slack_max]] [lg::ps [get_property $pin slew_max]] $load"
    }
    if {[llength $lines]} { puts [join $lines \n] }
}

# Edits

proc lg::instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc lg::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "master $name is not in the database's libraries" }
    if {[sta::find_liberty_cell $name] eq "NULL"} { error "master $name has no Liberty view in this corner" }
    return $master
}

proc lg::signal_terms {inst} {
    set found {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        lappend found $term
    }
    return $found
}

# Swap masters by deleting each instance and making it again with the new master, then read the
# parasitics of its nets again. dbInst swapMaster and replace_cell keep the old cell's timing graph, and
# a cell with conditional arcs (HAxp5) or a load on its output then times differently from a fresh
# session, even after a swap back. An instance that the SDC names keeps its object, or the constraint
# would be lost, so it is swapped in place and may carry that small error.
# Takes INST MASTER pairs, checks all of them, then applies all.
proc lg::swap {args} {
    variable named_cells
    variable pending
    dict for {inst master} [lg::swap_edits $args] {
        if {[dict exists $named_cells [string map {\\ {}} [$inst getName]]]} {
            if {![$inst swapMaster $master]} { error "swapMaster refused [$master getName] on [$inst getName]" }
        } else {
            foreach net [lg::remake $inst $master] { dict set pending $net 1 }
        }
        puts OK
    }
    variable cache [dict create]
}

# Swap masters in place, for trial edits that back-out rounds re-time many times. Reading parasitics
# again makes the timer update the whole block (about 20 s at 64,000 cells), while an in-place swap is
# timed incrementally. The cells keep the small error described above until lg::true_up remakes them.
proc lg::swap_in_place {args} {
    variable stale
    dict for {inst master} [lg::swap_edits $args] {
        if {![$inst swapMaster $master]} { error "swapMaster refused [$master getName] on [$inst getName]" }
        dict set stale [$inst getName] 1
        puts OK
    }
    variable cache [dict create]
}

# Remake every cell swapped in place since the last call, so that the figures equal a fresh session's.
proc lg::true_up {} {
    variable stale
    variable named_cells
    variable pending
    set count 0
    foreach name [dict keys $stale] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [dict exists $named_cells [string map {\\ {}} $name]]} continue
        foreach net [lg::remake $inst [$inst getMaster]] { dict set pending $net 1 }
        incr count
    }
    set stale [dict create]
    variable cache [dict create]
    puts "OK $count"
}

# Check INST MASTER pairs; returns a dictionary of instance and master objects.
proc lg::swap_edits {words} {
    if {[llength $words] == 0 || [llength $words] % 2} { error "usage: lg::swap INST MASTER ?INST MASTER ...?" }
    set edits {}
    foreach {name target} $words {
        set inst [lg::instance $name]
        set master [lg::master $target]
        set pins [lsort [lmap term [[$inst getMaster] getMTerms] { $term getName }]]
        if {$pins ne [lsort [lmap term [$master getMTerms] { $term getName }]]} {
            error "$target does not have the pins of [[$inst getMaster] getName] ($name)"
        }
        if {[dict exists $edits $inst]} { error "$name is named twice" }
        dict set edits $inst $master
    }
    return $edits
}

# Make an instance again in place with another master; returns the names of its signal nets.
proc lg::remake {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set links {}
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        lappend links [[$term getMTerm] getName] $net
        if {[$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$touch} { $inst setDoNotTouch 1 }
    foreach {pin net} $links { [$inst findITerm $pin] connect $net }
    return $nets
}

# Read the parasitics of the nets of swapped cells again, once for a whole batch. Every query and edit,
# and the end of every request, calls this first.
proc lg::settle {} {
    variable pending
    if {![dict size $pending]} return
    set nets [dict keys $pending]
    set pending [dict create]
    set path [lg::ask nets {*}$nets]
    if {$path ne "-"} { lg::read_spef $path -increment }
}

proc lg::remove_buffer {args} {
    variable removed
    if {![llength $args]} { error "usage: lg::remove_buffer INST ?INST ...?" }
    lg::settle
    set block [ord::get_db_block]
    foreach name $args {
        set inst [lg::instance $name]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL" || ![$cell is_buffer]} { error "$name is not a buffer" }
        set in_term ""
        set out_term ""
        foreach term [lg::signal_terms $inst] {
            switch [$term getIoType] {
                INPUT { set in_term $term }
                OUTPUT { set out_term $term }
            }
        }
        if {$in_term eq "" || $out_term eq ""} { error "$name has no input or no output pin" }
        set in_net [$in_term getNet]
        set out_net [$out_term getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL"} { error "$name has an unconnected pin" }
        if {[llength [$out_net getBTerms]]} { error "$name drives a port" }
        if {[$inst isDoNotTouch] || [$in_net isDoNotTouch] || [$out_net isDoNotTouch]} {
            error "$name or one of its nets is dont_touch"
        }
        variable named_cells
        variable named_nets
        foreach one [list $name [$in_net getName] [$out_net getName]] {
            set key [string map {\\ {}} $one]
            if {[dict exists $named_cells $key] || [dict exists $named_nets $key]} {
                error "$name cannot be removed: the SDC names $one"
            }
        }
        set loads {}
        foreach term [$out_net getITerms] {
            if {$term ne $out_term} { lappend loads [list [[$term getInst] getName] [[$term getMTerm] getName]] }
        }
        set in_name [$in_net getName]
        set out_name [$out_net getName]
        set in_pin [[$in_term getMTerm] getName]
        set out_pin [[$out_term getMTerm] getName]
        dict set removed $name [dict create master [[$inst getMaster] getName] in_net $in_name out_net $out_name \
            in_pin $in_pin out_pin $out_pin loads $loads status [$inst getPlacementStatus]]

        # Move the loads, then delete the buffer. The output net stays, empty, so that its wiring is there
        # for a restore.
        foreach load $loads {
            set term [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
            $term disconnect
            $term connect $in_net
        }
        $in_term disconnect
        $out_term disconnect
        odb::dbInst_destroy $inst

        lg::read_spef [lg::ask stitch $in_name $out_name $name $in_pin $out_pin] -increment
        puts "OK $in_name $out_name"
    }
    variable cache [dict create]
}

proc lg::restore_buffer {name master_name in_name out_name x y orient} {
    variable removed
    if {![dict exists $removed $name]} { error "$name was not removed in this session" }
    lg::settle
    set record [dict get $removed $name]
    set recorded [list [dict get $record master] [dict get $record in_net] [dict get $record out_net]]
    if {$recorded ne [list $master_name $in_name $out_name]} {
        error "$name was removed as [lindex $recorded 0] between [lindex $recorded 1] and [lindex $recorded 2]"
    }
    set block [ord::get_db_block]
    set in_net [$block findNet $in_name]
    if {$in_net eq "NULL"} { error "net $in_name is gone" }
    set terms {}
    foreach load [dict get $record loads] {
        set inst [$block findInst [lindex $load 0]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $load 1]]}]
        if {$term eq "NULL" || [$term getNet] ne $in_net} {
            error "load [join $load /] of $name is no longer on $in_name"
        }
        lappend terms $term
    }
    set master [lg::master $master_name]

    # Put the buffer back where it was
    set out_net [$block findNet $out_name]
    if {$out_net eq "NULL"} { set out_net [odb::dbNet_create $block $out_name] }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus [dict get $record status]
    [$inst findITerm [dict get $record in_pin]] connect $in_net
    [$inst findITerm [dict get $record out_pin]] connect $out_net
    foreach term $terms {
        $term disconnect
        $term connect $out_net
    }

    lg::read_spef [lg::ask unstitch $in_name $out_name $name] -increment
    dict unset removed $name
    variable cache [dict create]
    puts OK
}

# Design dump

proc lg::instances {{path ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        lappend lines [format "INST %s %s %.4f %.4f %s %s %d" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus] \
            [$inst isDoNotTouch]]
    }
    foreach net [$block getNets] {
        set type [$net getSigType]
        set driver -
        set loads {}
        if {$type ni {POWER GROUND}} {
            foreach term [$net getITerms] {
                set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
                if {[$term getIoType] eq "OUTPUT" && $driver eq "-"} { set driver $pin } else { lappend loads $pin }
            }
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "INPUT" && $driver eq "-"} {
                    set driver [$term getName]
                } else {
                    lappend loads [$term getName]
                }
            }
        }
        lappend lines [join [concat [list NET [$net getName] $type [$net isDoNotTouch] $driver] $loads]]
    }
    if {$path eq ""} {
        puts [join $lines \n]
    } else {
        set stream [open $path w]
        puts $stream [join $lines \n]
        close $stream
    }
}

proc lg::clock_nets {} {
    set names [lsort -unique [lmap net [sta::find_all_clk_nets] { $net getName }]]
    if {[llength $names]} { puts [join $names \n] }
}

# Writing

# Nets emptied by buffer removals are deleted first, as the change list says.
proc lg::write {prefix} {
    variable removed
    set block [ord::get_db_block]
    dict for {name record} $removed {
        set net [$block findNet [dict get $record out_net]]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    write_db $prefix.odb
    write_def $prefix.def

    # Leave cells without signal pins (fill, taps, decaps) out of the netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
            if {![llength $signals]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $prefix.v
}
