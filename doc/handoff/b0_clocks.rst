.. ----------------------------------------------------------------------
.. b0_clocks.rst: B0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 c04d683ac45cbec5); not edited by hand.

.. table:: Table 12. B0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     346.0              437.6              836.5
   ring_clk SS     91.2               100.8              639.8
   clk      TT     261.4              329.2              664.1
   ring_clk TT     70.7               78.5               439.8
   clk      FF     212.4              267.6              594.9
   ring_clk FF     57.7               65.2               332.2
   ======== ====== ================== ================== ===============
