# Top with an asynchronous-clear flop cleared from a port that is no reset

source [file join [file dirname [info script]] check_source.tcl]
set source [source_database tcc_top]
read_db $source
set block [ord::get_db_block]

# Move the clear of the aresetn synchronizer's second stage onto scan_en, so
# that the flop is no reset synchronizer stage and must count as a flop
# that is not SDFH
set stage ""
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [string match u_rst_aclk.rst_n* [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  error "no aresetn synchronizer stage in $source"
}
set scan_en [[$block findBTerm scan_en] getNet]
set clear [$stage findITerm RESETN]
$clear disconnect
$clear connect $scan_en
puts "Cleared [$stage getName] from scan_en in a copy of [file tail $source]"
write_db $::env(CHECK_OUT)
