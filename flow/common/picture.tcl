source flow/common/read_kit.tcl
read_def $::env(DEF_FILE)

# The supply straps would hide the cells, so this session drops them.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution 0.1 $::env(IMAGE_FILE)
