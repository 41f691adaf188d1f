.. ----------------------------------------------------------------------
.. b0_timing.rst: B0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 fd39f0577c3fba84); not edited by hand.

.. table:: Table 13. B0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      24.5       286.7     666.1           462.7           21.0
   ``snp_*``       SS     clk      -65.5      300.7     582.9           478.4           20.1
   ``axi_*``       SS     clk      -96.9      294.4     566.3           465.4           19.9
   ``ring_data_*`` SS     ring_clk 28.5       39.2      279.6           178.1           19.9
   ``scan_*``      SS     clk      -102.6     281.0     682.8           528.1           20.1
   ``tlb_*``       TT     clk      10.1       222.6     484.6           346.1           14.4
   ``snp_*``       TT     clk      -62.1      229.9     432.8           357.9           13.7
   ``axi_*``       TT     clk      -94.8      226.7     423.1           349.3           13.6
   ``ring_data_*`` TT     ring_clk 11.8       35.6      203.1           133.5           13.5
   ``scan_*``      TT     clk      -99.0      221.2     501.0           389.4           13.8
   ``tlb_*``       FF     clk      10.1       188.4     380.7           278.9           11.1
   ``snp_*``       FF     clk      -55.4      189.4     346.0           288.1           10.5
   ``axi_*``       FF     clk      -92.6      189.6     339.7           282.4           10.5
   ``ring_data_*`` FF     ring_clk 6.6        34.4      158.3           106.4           10.5
   ``scan_*``      FF     clk      -97.4      187.9     394.8           308.6           10.7
   =============== ====== ======== ========== ========= =============== =============== ================
