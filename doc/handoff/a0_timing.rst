.. ----------------------------------------------------------------------
.. a0_timing.rst: A0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 d97419273a68b5d1); not edited by hand.

.. table:: Table 8. A0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      21.0       319.5     715.6           471.9           20.4
   ``snp_*``       SS     clk      -75.4      316.3     593.2           483.8           19.6
   ``axi_*``       SS     clk      -124.2     312.0     599.5           478.7           19.6
   ``ring_data_*`` SS     ring_clk 7.2        63.2      255.8           191.6           19.2
   ``scan_*``      SS     clk      -78.7      305.4     702.8           502.7           20.2
   ``tlb_*``       TT     clk      13.5       244.2     527.6           350.1           14.2
   ``snp_*``       TT     clk      -70.4      239.7     439.9           361.5           13.4
   ``axi_*``       TT     clk      -113.4     234.8     447.1           356.7           13.5
   ``ring_data_*`` TT     ring_clk -1.9       52.9      183.3           140.9           13.2
   ``scan_*``      TT     clk      -64.5      235.1     519.1           376.3           13.8
   ``tlb_*``       FF     clk      13.7       204.7     424.2           278.4           11.2
   ``snp_*``       FF     clk      -63.3      196.8     352.9           289.8           10.3
   ``axi_*``       FF     clk      -100.6     195.6     358.1           286.0           10.5
   ``ring_data_*`` FF     ring_clk -4.5       46.6      141.2           110.4           10.1
   ``scan_*``      FF     clk      -53.8      194.6     413.1           302.3           10.6
   =============== ====== ======== ========== ========= =============== =============== ================
