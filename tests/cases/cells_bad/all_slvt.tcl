# Every cell in SLVT

# Swap each RVT and LVT cell for its SLVT twin, so that the check must
# report the share of SLVT cells over the limit
set kit_database [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$kit_database findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "all_slvt: $swapped cells swapped"
