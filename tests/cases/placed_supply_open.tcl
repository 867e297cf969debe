# One cell cut from VDD

# Disconnect the VDD pin of the first flop
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm VDD] disconnect
  puts "fault: [$inst getName]/VDD disconnected"
  break
}
