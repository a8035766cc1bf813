read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# a trunk net one level below the clk pad loses its double-width rule
set pad_net [[[$block findInst u_pad_clk.u_cell] findITerm p2c] getNet]
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm X] getNet]
    break
  }
}
$net setNonDefaultRule NULL
puts "rule taken off [$net getName]"
write_db $::env(FAULT_OUTPUT)
