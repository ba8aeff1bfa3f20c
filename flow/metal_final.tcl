# METAL PATCH: DATABASE OF THE SPLICED DEF
# The spliced DEF becomes the database that the final report, the stream and the views read. The DEF has
# no dont_touch, so the flags that the patch left (on the free spares and their tie nets) are set again,
# for the next metal change.
#   METAL_LEFS  technology, cell and memory LEFs
#   METAL_DEF   spliced DEF
#   METAL_KEEP  dont_touch list from flow/metal_patch.tcl
#   METAL_DB    database to write
foreach lef $::env(METAL_LEFS) { read_lef $lef }
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set count 0
set list_file [open $::env(METAL_KEEP)]
foreach line [split [read $list_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL" || $object eq ""} { error "metal final: no $kind $name" }
  $object setDoNotTouch 1
  incr count
}
close $list_file
puts "metal final: dont_touch set again on $count instances and nets"
write_db $::env(METAL_DB)
