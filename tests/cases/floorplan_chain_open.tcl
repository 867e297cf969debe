# Scan chain open at one flop

# Disconnect the scan input of the first scan flop
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm SI] disconnect
  puts "fault: [$inst getName]/SI disconnected"
  break
}
