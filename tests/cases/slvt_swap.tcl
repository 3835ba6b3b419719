# Every regular-threshold logic cell that has a super-low-threshold twin
# takes it.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> cell] || [string match *DFF* $cell] || [string match SDF* $cell]} continue
  set twin [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
