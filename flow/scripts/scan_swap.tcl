# Scan flop swap

source flow/scripts/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap plain flops for scan flops
# Rebuild each flop under its own name, so that equivalence pairs the registers.
# Flops with an asynchronous clear (the synchronisers and reset synchronisers) have no scan twin and stay plain.
set swapped 0
foreach {plain scan} $scan_flop_pairs {
  foreach inst [instances_of "${plain}_ASAP7_75t_*"] {
    set master_name [[$inst getMaster] getName]
    set flavour [lindex [split $master_name _] end]
    set scan_master [$db findMaster "${scan}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} { error "scan_swap.tcl: no scan twin for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
}
puts "scan flops: $swapped swapped"

# Connect supplies
# Scan inputs stay open until the flops are placed, so that one large net does not pull them together.
global_connect

save_stage 3_scan_swap
