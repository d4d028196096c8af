source flow/common/read_kit.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

source $::env(EDIT_OPS)

set results $::env(EDIT_DIR)
write_db $results/edited.odb
write_verilog $results/edited.v

# LIST
# One item a line: the cells added, removed and resized with their place in microns, then
# the nets whose pins changed (a net the edit removed is listed too, marked gone).
set out [open $results/edit_list.txt w]
puts $out "# claim ECO edit of $::env(ECO_DB): [llength $::eco_added_cells] added,\
    [llength $::eco_removed_cells] removed, [llength $::eco_resized_cells] resized cells,\
    [llength $::eco_changed_nets] nets whose pins changed; cells [llength [$block getInsts]] (before $cells_before)"
foreach line $::eco_notes {
    puts $out $line
}
foreach name [lsort $::eco_changed_nets] {
    if {[$block findNet $name] eq "NULL"} {
        puts $out "net $name gone"
    } else {
        puts $out "net $name"
    }
}
close $out
puts "claim edit: [llength $::eco_added_cells] added, [llength $::eco_removed_cells] removed,\
    [llength $::eco_resized_cells] resized, [llength $::eco_changed_nets] nets changed"
