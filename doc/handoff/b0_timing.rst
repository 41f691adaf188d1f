.. ----------------------------------------------------------------------
.. b0_timing.rst: B0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0_r31, database pwc_top.odb (sha256 f549c15ff45f0805); not edited by hand.

.. table:: Table 13. B0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      18.1       322.8     763.6           475.0           20.4
   ``snp_*``       SS     clk      -81.5      309.4     596.7           486.2           19.6
   ``axi_*``       SS     clk      -118.6     310.2     603.0           481.2           19.6
   ``ring_data_*`` SS     ring_clk 7.1        50.4      255.1           191.7           19.2
   ``scan_*``      SS     clk      -81.1      309.2     703.7           509.9           20.1
   ``tlb_*``       TT     clk      11.7       246.8     558.0           352.4           14.2
   ``snp_*``       TT     clk      -74.5      236.1     442.4           363.4           13.4
   ``axi_*``       TT     clk      -107.3     237.1     449.6           358.6           13.5
   ``ring_data_*`` TT     ring_clk -2.0       42.1      182.7           140.9           13.2
   ``scan_*``      TT     clk      -66.3      237.6     519.9           381.6           13.8
   ``tlb_*``       FF     clk      12.3       206.7     441.6           280.2           11.2
   ``snp_*``       FF     clk      -64.1      194.0     355.0           291.4           10.3
   ``axi_*``       FF     clk      -97.7      195.9     360.1           287.6           10.5
   ``ring_data_*`` FF     ring_clk -4.5       38.0      140.7           110.3           10.1
   ``scan_*``      FF     clk      -55.2      196.7     414.0           306.3           10.6
   =============== ====== ======== ========== ========= =============== =============== ================
