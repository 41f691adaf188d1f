.. ----------------------------------------------------------------------
.. b0_timing.rst: B0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 c04d683ac45cbec5); not edited by hand.

.. table:: Table 13. B0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      20.4       319.5     762.8           478.6           20.4
   ``snp_*``       SS     clk      -79.7      305.8     593.3           483.6           19.6
   ``axi_*``       SS     clk      -119.5     306.8     599.5           478.6           19.6
   ``ring_data_*`` SS     ring_clk 7.2        50.4      256.5           191.6           19.2
   ``scan_*``      SS     clk      -78.0      305.2     701.0           504.0           20.2
   ``tlb_*``       TT     clk      13.2       244.3     555.4           354.9           14.2
   ``snp_*``       TT     clk      -74.2      233.1     439.9           361.4           13.4
   ``axi_*``       TT     clk      -107.5     234.4     447.0           356.6           13.5
   ``ring_data_*`` TT     ring_clk -1.9       42.1      183.7           140.9           13.2
   ``scan_*``      TT     clk      -64.0      235.0     518.0           377.2           13.8
   ``tlb_*``       FF     clk      13.4       204.7     439.3           281.8           11.2
   ``snp_*``       FF     clk      -63.8      191.2     352.9           289.7           10.3
   ``axi_*``       FF     clk      -97.5      193.5     358.0           285.9           10.5
   ``ring_data_*`` FF     ring_clk -4.5       38.0      141.3           110.4           10.1
   ``scan_*``      FF     clk      -53.4      193.7     412.7           303.0           10.7
   =============== ====== ======== ========== ========= =============== =============== ================
