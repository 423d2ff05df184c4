# A spare flop's clock pin joins the clock net of a register bank flop, so the spare is no longer
# held and counts as a functional flop outside every chain.
set damaged [ord::get_db_block]
set spare [$damaged findInst spare_00_00_sdfrbpq_1]
if {$spare == "NULL"} { error "damage: no spare flop spare_00_00_sdfrbpq_1" }
set clock {}
foreach inst [$damaged getInsts] {
  if {[string match u_core.u_reg_bank.* [$inst getName]] && [$inst findITerm SCE] != "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
if {$clock == {}} { error "damage: no register bank flop" }
puts "DAMAGE [$spare getName] clocked from [$clock getName]"
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock
