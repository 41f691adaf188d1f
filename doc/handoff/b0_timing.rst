.. ----------------------------------------------------------------------
.. b0_timing.rst: B0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 f549c15ff45f0805); not edited by hand.

.. table:: Table 13. B0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      16.7       325.6     751.3           475.5           20.4
   ``snp_*``       SS     clk      -83.3      311.3     592.9           484.8           19.6
   ``axi_*``       SS     clk      -126.1     314.7     599.9           482.1           19.5
   ``ring_data_*`` SS     ring_clk 9.8        48.9      255.2           189.8           19.2
   ``scan_*``      SS     clk      -89.4      312.4     697.0           511.0           20.1
   ``tlb_*``       TT     clk      10.6       249.5     552.9           353.8           14.2
   ``snp_*``       TT     clk      -77.8      238.5     441.1           363.6           13.4
   ``axi_*``       TT     clk      -112.8     240.8     448.8           360.3           13.5
   ``ring_data_*`` TT     ring_clk 0.2        41.0      183.0           139.6           13.2
   ``scan_*``      TT     clk      -73.2      241.3     516.1           383.7           13.8
   ``tlb_*``       FF     clk      11.5       209.2     438.5           282.1           11.2
   ``snp_*``       FF     clk      -66.8      196.4     354.7           292.5           10.3
   ``axi_*``       FF     clk      -102.1     198.4     360.3           289.8           10.5
   ``ring_data_*`` FF     ring_clk -2.8       37.5      141.0           109.4           10.2
   ``scan_*``      FF     clk      -60.8      201.5     412.0           309.5           10.7
   =============== ====== ======== ========== ========= =============== =============== ================
