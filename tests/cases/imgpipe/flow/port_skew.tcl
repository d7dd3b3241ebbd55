# port registers of the core clock

# The tree builder balances the SRAMs' insertion delay with a chain of delay buffers ahead of the
# ungated registers. The output port registers sit at the far end of that chain, about 55 ps later
# than the mean arrival of the clock's registers once routed, past sign-off's port skew limit. Take
# the last delay buffer ahead of out_sof's register off the tree, before repair sees the tree.
proc port_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_skew_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set block [ord::get_db_block]

# find the register behind out_sof, through any port buffer
set net [[$block findBTerm out_sof] getNet]
set register ""
for {set step 0} {$step < 8} {incr step} {
  set driver [port_skew_driver $net]
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
  set net [port_skew_input $inst]
}
if {$register eq ""} {
  error "port_skew: no register drives out_sof"
}

# walk up its clock net to the last delay buffer of the tree
set net [[$register findITerm CLK] getNet]
set chain_end ""
for {set step 0} {$step < 64} {incr step} {
  set driver [port_skew_driver $net]
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  if {[string match delaybuf_* [$inst getName]]} {
    set chain_end [$inst getName]
    break
  }
  set net [port_skew_input $inst]
  if {$net eq ""} {
    break
  }
}
if {$chain_end eq ""} {
  error "port_skew: no delay buffer on the clock path of [$register getName]"
}
puts "port_skew: removing $chain_end ahead of [$register getName]"
remove_buffers $chain_end

source [file join [file dirname [info script]] post_cts.tcl]
