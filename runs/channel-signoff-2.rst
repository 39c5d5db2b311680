channel-signoff-2: input buffers, shift-mode hold and the gate-level fault
==========================================================================

Four changes followed channel-signoff-1:

* Every data input gets a BUFx2 at its pin (``buffer_ports -inputs``), 175 of them.
* Hold is repaired in shift mode too, in a session of its own after the functional repair, since
  one OpenROAD session holds one SDC.
* The table read fault of the gate-level runs was found in the RTL. From a zero start the divider
  clear never came, and ``cfg_phase`` ran inverted against the specification. The request register
  in ``vtie_regs_core`` made the window read one core cycle too long, and the zero-start run met
  3 ``cfg_clk`` edges only through a simulation race. ``cfg_phase`` now copies the divider, and the
  table request leaves in the cycle it is taken. The merge run's drop gap was a testbench fault: its
  gap matcher resumed at the first equal word inside the gap.
* The lane words counted from the mean arrival at the lane registers, so hold against a word that
  changes just after its clock edge fell on the top, about 120 ps at the fast corner on each of the
  264 lane wires. They now count from the clock at the pin, and the partition holds them.

The partition was routed again (0 violations) and ``signoff run signoff/vtie_channel.toml`` gave::

   FAIL  sdc          24 of 25 items passed
           fail input_delay/func: lane0_ctrl, lane0_data[0], ... [-0.2083, 0.7217] ns against the mean clock arrival at SS (min at most 0, max at least 0.93)
   OPEN  slack        25 of 30 items passed
           fail hold/func/FF: -0.008091 ns (at least 0), cfg_offset[52] to u_record_decode.offset[52]_reg/D; 97 of 4355 endpoints miss
           fail hold/shift/FF: -0.010274 ns (at least 0), u_record_decode.emit_marker_reg/QN to u_record_decode.base_time[16]_reg/SI; 136 of 8679 endpoints miss
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row vtie_channel:gatesim: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row vtie_channel:electrical: remove the row
   SIGNOFF FAIL vtie_channel (not signed off): 23 passed; failed: gatesim, electrical, sdc, record; open: slack

The gate-level runs and the port buffers now pass, so their pending rows were removed. Setup came out at
+27.1 ps. The sign-off configuration still held the lane budgets against the mean arrival; it now
holds them against the pin, as the constraints do.

The configuration inputs miss hold by up to 8 ps. Their window is narrow: at most 114 ps from the
pin to the boundary register at the slow corner, and at least 32 ps at the fast corner. An HB4 hold
buffer adds 42 ps at the fast corner and 106 ps at the slow one, so the repair at the clock tree
overshot setup, and the repair after global routing then refused every buffer. The top's share of
these inputs went from 700 to 650 ps, which widens the window by 50 ps. The shift-mode misses are
scan hops whose hold moved by up to 10 ps between placement and routing, and the shift repair now
keeps 15 ps of margin.

==========================  ==================  ==================
Figure                      channel-signoff-1   channel-signoff-2
==========================  ==================  ==================
Setup slack, func           +5.2 ps             +27.1 ps
Hold slack, func            +2.1 ps             -8.1 ps (FF)
Hold slack, shift           -52.6 ps (SS)       -10.3 ps (FF)
Gate-level runs             4 of 24 fail        all pass
Port buffers                7 inputs bare       all buffered
Power (workload)            4.37 mW             4.37 mW
==========================  ==================  ==================
