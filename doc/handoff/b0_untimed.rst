.. ----------------------------------------------------------------------
.. b0_untimed.rst: B0 ports without timing arcs, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 f549c15ff45f0805); not edited by hand.

.. table:: Table 14. B0 ports without timing arcs

   ========== =======================================================================================================
   ports      ports without a timing arc
   ========== =======================================================================================================
   ``tlb_*``  tlb_cpl_data[127:108] tlb_req_data[127:104]
   ``snp_*``  snp_req_data[55:46]
   ``axi_*``  axi_arburst[1:0] axi_arcache[3:0] axi_arlen[7:0] axi_arprot[2:0] axi_arsize[2:0] axi_rlast axi_rresp[0]
   ``scan_*`` scan_en
   ========== =======================================================================================================
