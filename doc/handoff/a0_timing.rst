.. ----------------------------------------------------------------------
.. a0_timing.rst: A0 interface timing, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/a0, database build/flow/repair.odb (sha256 670fc5544714b793); not edited by hand.

.. table:: Table 8. A0 interface timing

   =============== ====== ======== ========== ========= =============== =============== ================
   ports           corner clock    setup (ps) hold (ps) output max (ps) output min (ps) output slew (ps)
   =============== ====== ======== ========== ========= =============== =============== ================
   ``tlb_*``       SS     clk      31.1       298.1     595.5           457.3           36.3
   ``snp_*``       SS     clk      -72.5      325.5     581.0           462.8           35.3
   ``axi_*``       SS     clk      -112.8     301.5     578.0           462.6           35.8
   ``ring_data_*`` SS     ring_clk 44.5       35.7      296.7           198.0           35.8
   ``scan_*``      SS     clk      -130.0     282.1     677.2           471.7           36.3
   ``tlb_*``       TT     clk      20.1       230.9     432.4           338.6           23.2
   ``snp_*``       TT     clk      -62.4      245.6     430.5           347.0           22.3
   ``axi_*``       TT     clk      -100.0     232.6     427.7           347.1           22.8
   ``ring_data_*`` TT     ring_clk 21.0       34.2      211.1           144.4           22.7
   ``scan_*``      TT     clk      -117.7     223.1     492.3           349.6           23.2
   ``tlb_*``       FF     clk      20.2       194.5     338.8           269.3           16.5
   ``snp_*``       FF     clk      -52.5      199.5     343.8           278.8           15.7
   ``axi_*``       FF     clk      -90.1      197.0     342.1           279.1           16.1
   ``ring_data_*`` FF     ring_clk 10.4       34.7      161.9           112.5           16.0
   ``scan_*``      FF     clk      -105.2     187.7     387.5           278.2           16.5
   =============== ====== ======== ========== ========= =============== =============== ================
