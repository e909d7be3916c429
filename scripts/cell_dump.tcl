# Instance names and masters of one stage's database

set db_file $::env(STAGE_DB)
set stage [file rootname [file tail $db_file]]
read_db $db_file
set block [ord::get_db_block]

set stream [open [file join $::env(CELL_DUMP_DIR) $stage.cells] w]
foreach inst [$block getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
puts "$stage: [llength [$block getInsts]] instances"
