# Every input port that switches must meet buffers (delay cells among them) or
# inverters alone. Setup repair takes buffers away to shorten paths, and twice
# left logic on an input pin, so such a port gets a buffer of its own again,
# beside its pin.
proc buffer_bare_inputs {buffer_cell} {
    set block [ord::get_db_block]
    set count 0
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV)} $master]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location -buffer_name port_buffer
        incr count
    }
    puts "input ports given a buffer again: $count"
    return $count
}

# The nets between the pins and their buffers stay as they are from here on.
# A net whose buffer stands further off than reach um stays free, so that
# repair can still cut it for slew.
proc keep_port_nets {reach} {
    set block [ord::get_db_block]
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set kept 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set pin [$bterm getBBox]
        set near 1
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
            if {$distance > $limit} {
                set near 0
            }
        }
        if {$near} {
            set_dont_touch [get_nets [$net getName]]
            incr kept
        }
    }
    puts "port nets kept as they are: $kept"
}
