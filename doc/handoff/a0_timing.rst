.. ----------------------------------------------------------------------
.. a0_timing.rst: A0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 0fe028e32727e457); not edited by hand.

.. table:: Table 8. A0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      24.3       286.9     665.5           462.5           21.1
   ``snp_*``       SS     clk      -65.4      319.7     582.8           454.5           20.1
   ``axi_*``       SS     clk      -97.4      294.9     566.1           465.6           19.9
   ``ring_data_*`` SS     ring_clk 28.4       39.2      279.6           178.2           19.8
   ``scan_*``      SS     clk      -99.3      283.1     683.1           528.3           20.1
   ``tlb_*``       TT     clk      9.9        222.8     484.2           346.3           14.4
   ``snp_*``       TT     clk      -62.0      243.9     432.8           340.9           13.7
   ``axi_*``       TT     clk      -99.3      227.6     423.0           349.4           13.6
   ``ring_data_*`` TT     ring_clk 11.8       35.7      203.1           133.6           13.5
   ``scan_*``      TT     clk      -97.2      221.3     501.2           389.5           13.8
   ``tlb_*``       FF     clk      10.0       188.6     380.4           279.0           11.1
   ``snp_*``       FF     clk      -56.9      200.5     346.0           275.4           10.5
   ``axi_*``       FF     clk      -97.2      193.2     339.6           282.5           10.5
   ``ring_data_*`` FF     ring_clk 6.6        34.4      158.3           106.5           10.5
   ``scan_*``      FF     clk      -96.0      188.0     394.9           308.7           10.7
   =============== ====== ======== ========== ========= =============== =============== ================
