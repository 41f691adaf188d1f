.. ----------------------------------------------------------------------
.. a0_timing.rst: A0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 d97419273a68b5d1); not edited by hand.

.. table:: Table 8. A0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      20.7       321.2     706.2           471.4           20.4
   ``snp_*``       SS     clk      -76.7      316.8     588.2           481.2           19.6
   ``axi_*``       SS     clk      -124.7     312.2     595.3           478.5           19.5
   ``ring_data_*`` SS     ring_clk 9.8        62.4      255.7           189.8           19.2
   ``scan_*``      SS     clk      -85.9      306.9     694.8           502.7           20.1
   ``tlb_*``       TT     clk      13.6       245.8     520.7           350.4           14.2
   ``snp_*``       TT     clk      -73.1      241.4     437.4           360.5           13.4
   ``axi_*``       TT     clk      -115.0     235.5     445.1           357.2           13.5
   ``ring_data_*`` TT     ring_clk 0.2        52.2      183.5           139.8           13.2
   ``scan_*``      TT     clk      -70.3      236.7     514.0           377.1           13.8
   ``tlb_*``       FF     clk      14.0       206.2     419.9           279.3           11.2
   ``snp_*``       FF     clk      -64.6      198.2     351.6           289.8           10.3
   ``axi_*``       FF     clk      -102.0     196.0     357.2           287.1           10.5
   ``ring_data_*`` FF     ring_clk -2.8       46.2      141.5           109.7           10.2
   ``scan_*``      FF     clk      -58.4      197.6     410.0           304.2           10.7
   =============== ====== ======== ========== ========= =============== =============== ================
