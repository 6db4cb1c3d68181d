# Takes the VDD pin of one data macro off its net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_data.g_macro*0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
  }
}
