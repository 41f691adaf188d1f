.. ----------------------------------------------------------------------
.. a0_clocks.rst: A0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 670fc5544714b793); not edited by hand.

.. table:: Table 7. A0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     319.6              393.4              832.0
   ring_clk SS     70.9               80.5               727.0
   clk      TT     243.7              298.1              694.3
   ring_clk TT     57.2               64.7               499.4
   clk      FF     199.5              245.4              682.4
   ring_clk FF     48.7               54.9               373.6
   ======== ====== ================== ================== ===============
