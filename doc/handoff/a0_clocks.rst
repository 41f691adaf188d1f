.. ----------------------------------------------------------------------
.. a0_clocks.rst: A0 clock insertion delay, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 d97419273a68b5d1); not edited by hand.

.. table:: Table 7. A0 clock insertion delay

   ======== ====== ================== ================== ===============
   clock    corner insertion min (ps) insertion max (ps) min period (ps)
   ======== ====== ================== ================== ===============
   clk      SS     347.7              435.9              826.5
   ring_clk SS     90.8               100.6              632.0
   clk      TT     263.1              326.6              662.5
   ring_clk TT     70.1               78.5               434.9
   clk      FF     214.2              264.9              594.5
   ring_clk FF     57.3               65.3               328.8
   ======== ====== ================== ================== ===============
