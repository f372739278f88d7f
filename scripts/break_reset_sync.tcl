# Copy of a database with one synchronizer clear back on rst_n

source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 4

set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)
puts "reading $source"
read_db $source
set block [ord::get_db_block]

# Move the core synchronizer's second stage clear onto the net that clears
# its first stage. The wires are left as they are, since the check reads
# the connections.
set first [$block findInst u_core_reset_sync.sync_stage1\$_DFF_PN0_]
set second [$block findInst u_core_reset_sync.sync_stage2_reg]
if {$first eq "NULL" || $second eq "NULL"} {
  error "the core reset synchronizer's stages are not in $source"
}
set reset_net [[$first findITerm RESET_B] getNet]
set clear [$second findITerm RESET_B]
puts "moving [$second getName]/RESET_B from [[$clear getNet] getName] to [$reset_net getName]"
$clear disconnect
$clear connect $reset_net

write_db $target
puts "wrote $target"
