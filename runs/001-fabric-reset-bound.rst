Fabric reset against the crossing bound
=======================================

The first synthesis of the top missed the core clock by 4.7 ns. Every failing path started at
``ahb_hresetn``. The port is an input of ``ahb_hclk`` with the 9 ns input delay of the
AHB-Lite budget, and every path from ``ahb_hclk`` to ``clk`` was bounded at one core period
(7.27 ns). The input delay alone is longer than that bound, so the path from the port into the
core's fabric reset synchronizer could never meet it::

   Endpoint u_access.u_fabric_reset_sync.first_q$_DFF_PN0_/RESET_B, slack -4.5967
   Startpoint ahb_hresetn, rising edge of ahb_hclk
       9.0000     9.0000   input delay and latency
      11.0844   arrival at u_access.u_fabric_reset_sync.first_q$_DFF_PN0_/RESET_B (sg13g2_dfrbpq_1)

The worst path (-4.71 ns, to ``u_access.wdata_q``) ran through the test-mode bypass of the
reset synchronizers, which the implementation mode then left free.

Fix
---

The fabric reset gets a bound of its own, its input delay plus one core period, and the
implementation mode holds ``test_mode`` low as the functional mode does. Only ``scan_en`` stays
free there, so that scan paths are still placed and repaired. The shift mode of sign-off times
the bypass at 40 ns.

=============================  ==========  =========
Synthesis of the top           Before      After
=============================  ==========  =========
Worst slack, ideal clocks      -4.708 ns   -0.926 ns
Failing paths from the port    all         none
=============================  ==========  =========

The remaining miss after the fix was an RTL path, ``u_sequencer.setup_cycle`` to
``u_feeder.schedule_round_q`` (-0.93 ns in synthesis), which placement closed (run 003).

Synthesis still reports the path from ``ahb_hresetn`` through the bypass as its latest, because
it does not carry the case analysis through the bypass multiplexer. The timer of the layout
steps does, and sign-off's early run passes the constraints of both modes.
