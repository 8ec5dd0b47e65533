cfg registers in the core_clk insertion and skew
================================================

The trunk report judged ``core_clk`` insertion and skew on the sinks of the
regional, balance and stream gates alone, and kept the sinks of the cfg
divider gate and its copies in a list of their own. The cfg registers are
clocked from the ``core_clk`` pin through the same trunk, so the 3.5 ns and
0.6 ns limits cover them. The report now takes both figures over every flop
and macro clock pin below the ``core_clk`` root and gives the pin count with
each. The gate arrival spread and the balance overshoot still leave the cfg
gates out.

We ran the report on a layout of commit 4ef50f1, built through every stage,
first on the routed database before the ECO and then on the final DEF with
the slow SPEF of the finishing step (``make trunk-report`` and ``make
clock-reports-bad``). The report of commit 4ef50f1 read the same databases
for the figures without the cfg registers.

.. list-table::
   :header-rows: 1

   * - stage
     - report
     - pins
     - insertion
     - skew
     - latest cfg register
   * - routed, before the ECO
     - cfg registers left out
     - 7,259
     - 3.392 ns
     - 0.422 ns
     -
   * - routed, before the ECO
     - every pin
     - 7,527 (268 cfg)
     - 3.392 ns
     - 0.422 ns
     - 3.269 ns
   * - final
     - cfg registers left out
     - 7,259
     - 3.398 ns
     - 0.430 ns
     -
   * - final
     - every pin
     - 7,527 (268 cfg)
     - 3.398 ns
     - 0.430 ns
     - 3.293 ns

Both limits are met with the cfg registers counted, so the clock stage is
unchanged. The latest cfg register lies 0.105 ns under the latest sink, and
the earliest cfg register (3.169 ns) lies above the earliest sink (2.967 ns),
so neither figure moves. At the fast corner the insertion is 1.259 ns and the
skew 0.204 ns over the same pins.

.. code-block:: text

   core_clk insertion          3.398 ns  met (limit 3.5) (7527 flop and macro clock pins, 268 of them cfg registers)
   core_clk skew               0.430 ns  met (limit 0.6) (7527 flop and macro clock pins, 268 of them cfg registers)
     earliest     2.967 ns at g_stream\[3\].u_fifo.rd_marker\[7\]$_DFFE_PN0P_/CLK
     latest       3.398 ns at g_stream\[0\].u_unpacker.u_msa.nvid\[15\]$_DFFE_PN0P_/CLK
     latest cfg   3.293 ns at u_config.pending_table\[120\]$_DFFE_PP_/CLK

The four cfg gate copies stand in the west band, 2.37 to 2.80 mm from the
pin, on the far branches 6 and 9 (``inv_16`` head and ``buf_16`` repeater),
which hang from the root ``clkinv_16``. The latest sink overall hangs from
the root split ``inv_12``, which carries 16 near heads and takes 0.886 ns
against 0.490 ns for the root inverter. The cfg copies therefore see the
trunk early and are padded up to the gate arrival aim like the other gates,
under the ceiling of the latest natural sink. The late path to the latest
cfg register at ss:

.. code-block:: text

   0.049    0.049 ^ core_clk (in)
   0.313    0.362 v u_clocks.u_core_mux.u_cell/Y (sky130_fd_sc_hd__mux2i_4)
   0.490    0.852 ^ u_clocks.u_core_mux.u_inv/Y (sky130_fd_sc_hd__clkinv_16)
   0.320    1.172 v clock_trunk_head6/Y (sky130_fd_sc_hd__inv_16)
   0.529    1.701 v clock_trunk_head6_rep/X (sky130_fd_sc_hd__buf_16)
   0.285    1.985 ^ u_clocks.u_cfg_gate.u_cell_clone1_tap/Y (sky130_fd_sc_hd__inv_1)
   0.368    2.354 ^ u_clocks.u_cfg_gate.u_cell_clone1_pad0_0/X (sky130_fd_sc_hd__clkdlybuf4s18_2)
   0.451    2.805 ^ u_clocks.u_cfg_gate.u_cell_clone1/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.262    3.067 v u_clocks.u_cfg_gate.u_cell_clone1_mid0/Y (sky130_fd_sc_hd__clkinv_16)
   0.224    3.291 ^ u_clocks.u_cfg_gate.u_cell_clone1_leaf6/Y (sky130_fd_sc_hd__clkinv_8)
   0.003    3.293 ^ u_config.pending_table[120]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)

Without its pad and the trimmed tap this copy would reach its sinks about
0.45 ns earlier. The cfg registers last seen after the latest sink (4.488 ns
against 4.412 ns in release run 7) belonged to the trunk of release 1.0,
which padded gates above the latest natural sink and has since been
replaced.

The new bad case makes ``u_clocks.u_cfg_gate.u_cell_clone1_mid0`` a
``clkinv_1`` in a copy of the final DEF. The report then missed insertion
(5.290 ns) and skew (2.323 ns) and named
``u_config.pending_table\[120\]$_DFFE_PP_/CLK`` as the latest sink, one of
the 87 registers below that driver. The same change in the routed database
passed both figures in the report of commit 4ef50f1 (3.392 ns, 0.422 ns). The three older
bad cases and the empty case still fail as before, and the placement estimate
against the new routed report passes (insertion 3.455 ns against 3.398 ns,
+1.7%).

Not checked: the sign-off command was not run on this layout, and no
release run has measured the cfg registers of releases 1.0 to 1.4.
