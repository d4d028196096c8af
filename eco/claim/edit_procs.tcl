# Sourcing the generated edit leaves ::eco_added_cells, ::eco_resized_cells, ::eco_removed_cells,
# ::eco_changed_nets and ::eco_notes for the later steps.
namespace eval claim_edit {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable errors 0
}
set ::eco_added_cells {}
set ::eco_resized_cells {}
set ::eco_removed_cells {}
set ::eco_changed_nets {}
set ::eco_notes {}

proc claim_edit::fail {message} {
    error "claim edit: $message"
}

proc claim_edit::inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc claim_edit::net {name} {
    variable block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc claim_edit::master {name} {
    variable db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    return $master
}

proc claim_edit::note_net {name} {
    if {[lsearch -exact $::eco_changed_nets $name] < 0} {
        lappend ::eco_changed_nets $name
    }
}

# Signal connections of an instance as a dict pin -> net
proc claim_edit::signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

proc claim_edit::supply_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $pins
}

proc claim_edit::place_text {inst} {
    lassign [$inst getLocation] x y
    return "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]"
}

# The database must hold what the analysis read from the netlist
proc claim_edit::expect_inst {name master pins} {
    set inst [inst $name]
    set have [[$inst getMaster] getName]
    if {$have ne $master} {
        fail "$name is $have in the database, $master in the netlist the edit came from"
    }
    set conns [signal_pins $inst]
    dict for {pin net} $pins {
        if {![dict exists $conns $pin] || [dict get $conns $pin] ne $net} {
            fail "$name/$pin is not on $net in the database"
        }
    }
    if {[dict size $conns] != [dict size $pins]} {
        fail "$name has other pins in the database than in the netlist"
    }
}

proc claim_edit::connect {name pin net_name} {
    set inst [inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_net [$old getName]
        $iterm disconnect
    }
    $iterm connect [net $net_name]
    note_net $net_name
}

proc claim_edit::create_net {name} {
    variable block
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    odb::dbNet_create $block $name
    note_net $name
}

proc claim_edit::destroy_net_if_empty {name} {
    variable block
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        note_net $name
        odb::dbNet_destroy $net
    }
}

# A new cell at the place of the cell it copies, PLACED; its supply pins as the copied cell's
proc claim_edit::add_inst {name master_name like} {
    variable block
    set ref [inst $like]
    set inst [odb::dbInst_create $block [master $master_name] $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name"
    }
    $inst setOrient [$ref getOrient]
    $inst setLocation {*}[$ref getLocation]
    $inst setPlacementStatus PLACED
    dict for {pin net} [supply_pins $ref] {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_added_cells $name
    lappend ::eco_notes "added $name $master_name at [place_text $inst] copy of $like"
}

# Removal: the cell's nets change
proc claim_edit::remove_inst {name reason} {
    set inst [inst $name]
    set master [[$inst getMaster] getName]
    set where [place_text $inst]
    dict for {pin net} [signal_pins $inst] {
        note_net $net
    }
    if {[lsearch -exact $::eco_added_cells $name] >= 0} {
        set ::eco_added_cells [lsearch -all -inline -not -exact $::eco_added_cells $name]
    } else {
        lappend ::eco_removed_cells $name
        lappend ::eco_notes "removed $name $master at $where: $reason"
    }
    odb::dbInst_destroy $inst
}

# A cell made smaller by a constant input: the same name and origin on another master,
# with the pins given. A master whose pins differ cannot be swapped in place, so the cell
# is made again; every net on it changes pins.
proc claim_edit::retarget_inst {name master_name pins reason} {
    variable block
    set inst [inst $name]
    set old_master [$inst getMaster]
    set new_master [master $master_name]
    if {[$new_master getWidth] > [$old_master getWidth]} {
        lappend ::eco_notes "wider $name [$old_master getName] -> $master_name needs legalizing"
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set supplies [supply_pins $inst]
    dict for {pin net} [signal_pins $inst] {
        note_net $net
    }
    set where [place_text $inst]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for {pin net} $supplies {
        [$inst findITerm $pin] connect $net
    }
    dict for {pin net_name} $pins {
        [$inst findITerm $pin] connect [net $net_name]
        note_net $net_name
    }
    if {[lsearch -exact $::eco_added_cells $name] < 0 && [lsearch -exact $::eco_resized_cells $name] < 0} {
        lappend ::eco_resized_cells $name
    }
    lappend ::eco_notes "resized $name [$old_master getName] -> $master_name at $where: $reason"
}

namespace eval claim_edit {
    namespace export expect_inst connect create_net destroy_net_if_empty add_inst remove_inst retarget_inst
}
