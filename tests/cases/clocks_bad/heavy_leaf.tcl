# Heavy leaf of the agent clock tree

# Load the clock net of one agent flop with 1 pF, so that its buffer turns
# slow and the check must report insertion and skew over the limits
set leaf ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first u_agent_core/ [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set leaf [[$iterm getNet] getName]
      break
    }
  }
}
if {$leaf eq ""} {
  error "no agent flop with a clock net"
}
puts "heavy_leaf: 1000 fF on $leaf"
set_load 1000 [get_nets $leaf]
