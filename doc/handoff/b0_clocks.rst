.. ----------------------------------------------------------------------
.. b0_clocks.rst: B0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 f549c15ff45f0805); not edited by hand.

.. table:: Table 12. B0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     351.7              442.5              829.7
   ring_clk SS     90.8               100.6              632.0
   clk      TT     266.5              331.6              661.0
   ring_clk TT     70.2               78.5               434.9
   clk      FF     217.1              269.9              593.4
   ring_clk FF     57.3               65.3               328.8
   ======== ====== ================== ================== ===============
