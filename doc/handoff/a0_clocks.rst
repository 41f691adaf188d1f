.. ----------------------------------------------------------------------
.. a0_clocks.rst: A0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 d97419273a68b5d1); not edited by hand.

.. table:: Table 7. A0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     346.1              437.7              832.7
   ring_clk SS     91.2               100.7              639.3
   clk      TT     261.5              327.2              665.5
   ring_clk TT     70.7               78.5               439.4
   clk      FF     212.5              265.2              596.1
   ring_clk FF     57.7               65.2               332.0
   ======== ====== ================== ================== ===============
