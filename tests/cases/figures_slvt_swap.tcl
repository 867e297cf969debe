# Every third cell swapped to SLVT

# Read the SLVT cells beside the RVT ones
set rvt_lef [lsearch -inline $::env(LEF_FILES) *_28_R_1x_*]
read_lef [string map {_28_R_ _28_SL_} $rvt_lef]

# Swap every third logic cell, about 33% of them, to its SLVT twin
# The spare cells are dont_touch and stay as they are.
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base] || [string match TAPCELL* $base] || [string match FILLER* $base] || [string match DECAP* $base]} continue
  if {[incr index] % 3} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "fault: $swapped cells swapped to SLVT"
