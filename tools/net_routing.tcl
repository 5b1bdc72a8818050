# ROUTING LAYERS OF A PORT'S NETS
# laypnr's set_net_routing keeps a net to a range of layers in the repairs'
# estimates and in both routers, and hands the range on to the buffers that
# repair puts on the net. This proc applies it to a port's net and to every
# net behind the buffers and inverters that carry the port's value, so that
# a later stage can call it again on the tree that repair has built.
proc keep_net_routing {port layers} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set pending [list [$bterm getNet]]
  set names {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  set_net_routing -layers $layers [get_nets $names]
  puts "NET_ROUTING $port [llength $names] nets on $layers"
}
