# Deliberately bad partition constraints, supply and macro

# Constrain a port that does not exist
set_false_path -to [get_ports wb_missing]

# Leave one flop without its clock
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

# Open the supply of one cell
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# Drop an unfixed SRAM across the die edge
set sram [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster fakeram_256x64] bad_sram]
$sram setLocation -5000 -5000
$sram setPlacementStatus PLACED
