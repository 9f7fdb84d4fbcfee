# ============================================================================
# check_floorplan.tcl   Placed level against its floorplan and scan targets
# ============================================================================
# Environment: CHECK_DESIGN (level), CHECK_LAYOUT (.odb or .def).

source flow/lib/design.tcl
source flow/lib/checks.tcl
set design $::env(CHECK_DESIGN)
set layout $::env(CHECK_LAYOUT)
source flow/$design/setup.tcl

if {[file extension $layout] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) [env_words MACRO_LEFS]] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
set passed 0

proc verdict {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

proc setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    return $default
}

proc um2 {box} {
    expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}

proc physical {master} {
    foreach pattern $::env(PHYSICAL_CELLS) {
        if {[string match $pattern [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells and taps over the core less the macros and their halos.
set tolerance [setting utilization_tolerance 0.03]
set cell_area 0.0
set blocked_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set area [um2 $box]
        if {$halo ne "NULL"} {
            set area [expr {([$box dx] + [$halo xMin] + [$halo xMax]) *
                            double([$box dy] + [$halo yMin] + [$halo yMax]) / $dbu / $dbu}]
        }
        set blocked_area [expr {$blocked_area + $area}]
    } elseif {![physical $master]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [um2 [$block getCoreArea]]
set used [expr {$cell_area / ($core_area - $blocked_area)}]
verdict [expr {abs($used - $utilization) <= $tolerance}] utilization \
    [format "%.1f%% of %.0f um2 (target %.0f%% within %.0f points)" \
         [expr {100 * $used}] [expr {$core_area - $blocked_area}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]

# ----------------------------------------------------------------------------
# Keep-outs and macro orientation
# ----------------------------------------------------------------------------
set halo_wanted [setting macro_halo {}]
set orientations [setting macro_orientations {}]
if {![llength $macros]} {
    verdict 1 keep-outs "no macros in $design"
    verdict 1 orientation "no macros in $design"
} else {
    set bad {}
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL" || ([llength $halo_wanted] &&
            min([$halo xMin], [$halo xMax], [$halo yMin], [$halo yMax]) < round($halo_wanted * $dbu))} {
            lappend bad [$inst getName]
        }
    }
    verdict [expr {![llength $bad]}] keep-outs "[llength $macros] macros, [llength $bad] without a halo of $halo_wanted um [lrange $bad 0 2]"

    set bad {}
    set matched 0
    foreach inst $macros {
        foreach {pattern orient} $orientations {
            if {[string match $pattern [$inst getName]]} {
                incr matched
                if {[$inst getOrient] ne $orient} {
                    lappend bad "[$inst getName] [$inst getOrient]"
                }
                break
            }
        }
    }
    verdict [expr {![llength $bad] && $matched == [llength $macros]}] orientation \
        "$matched of [llength $macros] macros have a set orientation, [llength $bad] differ [lrange $bad 0 2]"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set die [$block getDieArea]
proc edge_of {box} {
    set die $::die
    set sides {}
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    return $sides
}

set assigned {}
dict for {edge ports} $pin_edges {
    set layers [dict get $pin_layers $edge]
    set count 0
    set bad {}
    foreach port $ports {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name ne $port && ![string match "$port\\\[*\\\]" $name]} continue
            dict set assigned $name $edge
            incr count
            set pins [$bterm getBPins]
            if {![llength $pins]} {
                lappend bad "$name unplaced"
                continue
            }
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$edge ni [edge_of $box] || $layer ni $layers} {
                        lappend bad "$name on [edge_of $box] $layer"
                    }
                }
            }
        }
    }
    verdict [expr {![llength $bad]}] "pins $edge" "$count pins on $layers, [llength $bad] elsewhere [lrange $bad 0 2]"
}

set stray {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $assigned [$bterm getName]]} {
        lappend stray [$bterm getName]
    }
}
verdict [expr {![llength $stray]}] "pins assigned" "[llength $stray] signal ports on no edge list [lrange $stray 0 2]"

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------
set plain {}
set scan {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        # Spare flops stay off the chains; the spare check reports them
        continue
    }
    if {[string match SDF* $master]} {
        lappend scan $inst
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend plain [$inst getName]
        }
    }
}
verdict [expr {[llength $scan] && ![llength $plain]}] "scan flops" \
    "[llength $scan] scan flops, [llength $plain] flops without scan [lrange $plain 0 2]"

# Chain c is traced from scan_in[c] through SI and QN to scan_out[c], also
# through the buffers and inverters that repair puts on the way.
proc chain_step {net out_net depth} {
    if {$net eq $out_net} {
        return end
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set found [chain_step [$output getNet] $out_net [expr {$depth - 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

set lengths {}
set seen 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
        lappend broken "chain $chain has no ports"
        continue
    }
    set net [$in getNet]
    set length 0
    while 1 {
        set step [chain_step $net [$out getNet] 4]
        if {$step eq "end"} break
        if {$step eq "" || $length > [llength $scan]} {
            lappend broken "chain $chain breaks after $length flops"
            break
        }
        incr length
        set net [[$step findITerm QN] getNet]
    }
    lappend lengths $length
    incr seen $length
}
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] <= 1.1 * [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {![llength $broken] && $seen == [llength $scan] && $balanced}] "scan chains" \
    "lengths [join $lengths {, }], [expr {[llength $scan] - $seen}] scan flops off the chains [lrange $broken 0 1]"

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
}
set share [expr {$cells ? double($fast) / $cells : 1.0}]
verdict [expr {$share <= [setting slvt_limit 0.28]}] "slvt share" \
    [format "%.1f%% of %d cells (limit %.0f%%)" [expr {100 * $share}] $cells [expr {100 * [setting slvt_limit 0.28]}]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The limit comes from the level's locked limits, the setting from its flow.
set limits [read_file signoff/$design.limits.toml]
if {![regexp -line {^\s*top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer] ||
    ![regexp -line {^\s*top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply]} {
    verdict 0 "routing layers" "no top_layer or top_supply_layer in signoff/$design.limits.toml"
} else {
    set highest [lindex [split $signal_layers -] end]
    set level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
    set supply_level [[[[ord::get_db] getTech] findLayer $top_supply] getRoutingLevel]
    set above {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer_level [[$box getTechLayer] getRoutingLevel]
                if {$layer_level > ($supply ? $supply_level : $level)} {
                    lappend above [$bterm getName]
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
                    lappend above [$net getName]
                }
            }
        }
    }
    set flow_level [[[[ord::get_db] getTech] findLayer $highest] getRoutingLevel]
    verdict [expr {$flow_level <= $level && ![llength $above]}] "routing layers" \
        "flow routes $signal_layers, limit $top_layer (supply $top_supply), [llength $above] shapes above [lrange [lsort -unique $above] 0 2]"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_layers {}
foreach net $supply_nets {
    set found [$block findNet $net]
    if {$found eq "NULL"} continue
    foreach bterm [$found getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers $net [[$box getTechLayer] getName] 1
            }
        }
    }
}
set missing {}
foreach net $supply_nets {
    foreach layer [setting supply_pin_layers {}] {
        if {![dict exists $supply_layers $net $layer]} {
            lappend missing $net/$layer
        }
    }
}
verdict [expr {[dict size $supply_layers] == [llength $supply_nets] && ![llength $missing]}] "supply pins" \
    "[dict keys $supply_layers] with pins, [llength $missing] missing [lrange $missing 0 3]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
