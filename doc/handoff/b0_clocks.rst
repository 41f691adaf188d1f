.. ----------------------------------------------------------------------
.. b0_clocks.rst: B0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0_r31, database pwc_top.odb (sha256 f549c15ff45f0805); not edited by hand.

.. table:: Table 12. B0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     349.1              443.5              841.8
   ring_clk SS     91.2               100.8              639.2
   clk      TT     263.8              331.5              664.2
   ring_clk TT     70.7               78.5               439.4
   clk      FF     214.4              269.3              595.2
   ring_clk FF     57.7               65.2               332.0
   ======== ====== ================== ================== ===============
