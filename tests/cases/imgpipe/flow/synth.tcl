# synthesis with inferred clock gates

# gate every group of enabled flip-flops ahead of flip-flop mapping
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

# name the clock select's output gate after its output, so that mode pixel's constraints can name it;
# this runs after the last clean-up, which joins the gate's own output wire to the port, and the front
# end names the module after its instance (clock_mux$imgpipe.core_clock)
proc hilomap {args} {
  yosys rename -wire -suffix _mux clock_mux*
  yosys hilomap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
