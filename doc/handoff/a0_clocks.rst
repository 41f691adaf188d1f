.. ----------------------------------------------------------------------
.. a0_clocks.rst: A0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 0fe028e32727e457); not edited by hand.

.. table:: Table 7. A0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     333.8              397.0              832.0
   ring_clk SS     71.4               82.5               693.1
   clk      TT     254.9              301.8              649.8
   ring_clk TT     58.1               66.8               475.3
   clk      FF     209.5              249.8              621.6
   ring_clk FF     49.6               57.0               354.3
   ======== ====== ================== ================== ===============
