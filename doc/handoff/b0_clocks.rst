.. ----------------------------------------------------------------------
.. b0_clocks.rst: B0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 fd39f0577c3fba84); not edited by hand.

.. table:: Table 12. B0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     333.7              397.3              832.2
   ring_clk SS     71.4               82.4               695.8
   clk      TT     254.8              302.2              675.3
   ring_clk TT     58.1               66.8               476.8
   clk      FF     209.4              249.7              621.1
   ring_clk FF     49.6               56.9               355.4
   ======== ====== ================== ================== ===============
