.. ----------------------------------------------------------------------
.. b0_pins.rst: B0 pin map, generated
.. ----------------------------------------------------------------------

.. Written by flow/handoff_report.py from build/handoff/b0, database build/b0/b0.odb (sha256 f549c15ff45f0805); not edited by hand.

.. table:: Table 11. B0 pin map

   ====================== ===== ===== ==== ========= =======
   group                  edge  layer pins from (um) to (um)
   ====================== ===== ===== ==== ========= =======
   IOTLB requests         west  M4    76   99.468    146.988
   IOTLB requests         west  M6    54   99.600    146.960
   IOTLB completions      west  M4    77   98.316    168.972
   IOTLB completions      west  M6    53   98.320    168.976
   IOTLB invalidations    west  M4    53   116.556   129.132
   IOTLB invalidations    west  M6    41   116.496   129.168
   fabric snoops          east  M4    26   98.412    168.972
   fabric snoops          east  M6    32   98.448    168.976
   snoop responses        east  M4    3    121.740   122.220
   snoop responses        east  M6    3    121.744   122.256
   AXI4 read address      east  M4    50   107.340   145.260
   AXI4 read address      east  M6    28   108.816   145.296
   AXI4 read data         east  M4    302  98.316    168.780
   AXI4 read data         east  M6    219  98.320    168.848
   register ring in       south M5    16   177.900   179.340
   register ring out      south M5    16   177.612   224.172
   scan in                south M5    16   37.548    362.892
   scan out               south M5    16   52.908    348.012
   scan and test controls south M5    2    221.484   233.292
   clocks and resets      south M5    4    170.412   237.324
   ====================== ===== ===== ==== ========= =======
