.. Written by scripts/integration_tables.py and not edited by hand. Command: python3 scripts/integration_tables.py /var/cache/id-build/eridanus --signoff /var/cache/eridanus-rel15/signoff/eridanus --run 'signoff-release-15, 2ae7f0d'

.. begin pins

.. list-table:: Signal pins by edge, positions in um from the die origin (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - ports
     - edge
     - pins
     - layers
     - span of pin centres
     - mean pitch
   * - RE input
     - west
     - 91
     - M4, M6
     - y 75.180 to 148.092
     - 0.810
   * - RE forward
     - east
     - 90
     - M4, M6
     - y 75.984 to 148.092
     - 0.810
   * - LLR input
     - west
     - 67
     - M4, M6
     - y 1.644 to 74.220
     - 1.100
   * - reports
     - east
     - 67
     - M4, M6
     - y 1.644 to 74.220
     - 1.100
   * - register ring
     - south
     - 18
     - M5, M7
     - x 137.100 to 159.888
     - 1.340
   * - ring clock and reset
     - south
     - 2
     - M5, M7
     - x 147.920 to 149.100
     - 1.180
   * - scan inputs
     - north
     - 16
     - M5, M7
     - x 129.084 to 146.192
     - 1.141
   * - scan outputs
     - north
     - 16
     - M5, M7
     - x 150.800 to 167.916
     - 1.141
   * - core clock, reset, shift enable
     - north
     - 3
     - M5, M7
     - x 147.372 to 149.628
     - 1.128

.. end pins

.. begin clock-pins

.. list-table:: Clock, reset and shift enable pins, centres in um (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - pin
     - edge
     - layer
     - x
     - y
   * - ``clk``
     - north
     - M5
     - 149.628
     - 149.538
   * - ``rst_n``
     - north
     - M7
     - 148.496
     - 149.545
   * - ``scan_en``
     - north
     - M5
     - 147.372
     - 149.538
   * - ``ring_clk``
     - south
     - M5
     - 149.100
     - 0.042
   * - ``ring_rst_n``
     - south
     - M7
     - 147.920
     - 0.035

.. end clock-pins

.. begin forward-pins

.. list-table:: Forward pins against their RE input pins (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - forward pins
     - with an RE pin of the same name
     - on the east edge level with it, same layer
     - largest height difference (um)
   * - 90
     - 90
     - 90
     - 0.000

.. end forward-pins

.. begin supply-pins

.. list-table:: Supply pins of the abstract, um (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
     - x
     - y
   * - VDD
     - M9
     - 37
     - 2.000
     - 8.000
     - 4.500 to 294.500
     - 1.080 to 148.500
   * - VSS
     - M9
     - 37
     - 2.000
     - 8.000
     - 0.500 to 290.500
     - 1.080 to 148.500

.. end supply-pins

.. begin obstructions

.. list-table:: Obstructions of the abstract, share of the die (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - layers
     - obstructed
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9
     - 100%

.. end obstructions

.. begin feed-points

.. list-table:: Feed points of the sign-off IR check (``[power]`` of the sign-off configuration)
   :header-rows: 1

   * - net
     - layer
     - points
     - columns x rows
     - largest gap in x (um)
     - largest gap in y (um)
   * - VDD
     - M9
     - 40
     - 10 x 4
     - 32.0
     - 36.9
   * - VSS
     - M9
     - 40
     - 10 x 4
     - 32.0
     - 36.9

.. end feed-points

.. begin clock-trees

.. list-table:: Clock insertion delay at every clock pin, late arrivals with 5% derate, ps (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - min
     - mean
     - max
     - skew
     - buffer levels
     - worst slew
   * - ``clk``
     - SS
     - 30,607
     - 257.7
     - 279.9
     - 306.0
     - 48.3
     - 6 to 8
     - 56.0
   * - ``clk``
     - TT
     - 30,607
     - 196.1
     - 211.6
     - 235.1
     - 39.0
     - 6 to 8
     - 46.5
   * - ``clk``
     - FF
     - 30,607
     - 159.5
     - 175.1
     - 197.3
     - 37.8
     - 6 to 8
     - 43.1
   * - ``ring_clk``
     - SS
     - 113
     - 61.0
     - 61.8
     - 62.8
     - 1.8
     - 2 to 2
     - 18.8
   * - ``ring_clk``
     - TT
     - 113
     - 45.6
     - 46.5
     - 47.5
     - 1.8
     - 2 to 2
     - 14.2
   * - ``ring_clk``
     - FF
     - 113
     - 37.4
     - 38.3
     - 39.3
     - 1.9
     - 2 to 2
     - 12.2

.. end clock-trees

.. begin port-registers

.. list-table:: Port registers, largest distance from the mean arrival of all clock pins, ps (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - clock
     - corner
     - largest distance
   * - ``clk``
     - SS
     - 17.5
   * - ``clk``
     - TT
     - 13.4
   * - ``clk``
     - FF
     - 13.5
   * - ``ring_clk``
     - SS
     - 0.8
   * - ``ring_clk``
     - TT
     - 0.8
   * - ``ring_clk``
     - FF
     - 0.9

.. end port-registers

.. begin budgets-func

.. list-table:: Port budgets of mode func from ``constraints/func.sdc``, ps from the mean clock arrival
   :header-rows: 1

   * - ports
     - direction
     - clock
     - period
     - outside the block, most
     - outside, least (hold)
     - left to the block
   * - ``s_re_tdata[*]``, ``s_re_tuser[*]``, ``s_re_tlast``, ``s_re_tvalid``
     - input
     - ``clk``
     - 678.2
     - 270.0
     - 0.0
     - 408.2
   * - ``s_re_tready``
     - output
     - ``clk``
     - 678.2
     - 270.0
     - 0.0
     - 408.2
   * - ``m_fwd_tdata[*]``, ``m_fwd_tuser[*]``, ``m_fwd_tlast``, ``m_fwd_tvalid``
     - output
     - ``clk``
     - 678.2
     - 340.0
     - 0.0
     - 338.2
   * - ``s_llr_tdata[*]``, ``s_llr_tlast``, ``s_llr_tvalid``
     - input
     - ``clk``
     - 678.2
     - 340.0
     - 0.0
     - 338.2
   * - ``s_llr_tready``
     - output
     - ``clk``
     - 678.2
     - 340.0
     - 0.0
     - 338.2
   * - ``m_rpt_tdata[*]``, ``m_rpt_tlast``, ``m_rpt_tvalid``
     - output
     - ``clk``
     - 678.2
     - 300.0
     - 0.0
     - 378.2
   * - ``m_rpt_tready``
     - input
     - ``clk``
     - 678.2
     - 300.0
     - 0.0
     - 378.2
   * - ``scan_in[0:14]``
     - input
     - ``clk``
     - 678.2
     - 339.1
     - 0.0
     - 339.1
   * - ``scan_out[0:14]``
     - output
     - ``clk``
     - 678.2
     - 339.1
     - 0.0
     - 339.1
   * - ``ring_in[*]``, ``ring_in_valid``, ``scan_in[15]``
     - input
     - ``ring_clk``
     - 10,000.0
     - 5,000.0
     - 0.0
     - 5,000.0
   * - ``ring_out[*]``, ``ring_out_valid``, ``scan_out[15]``
     - output
     - ``ring_clk``
     - 10,000.0
     - 5,000.0
     - 0.0
     - 5,000.0

.. end budgets-func

.. begin budgets-shift

.. list-table:: Port budgets of mode shift from ``constraints/shift.sdc``, ps from the mean clock arrival
   :header-rows: 1

   * - ports
     - direction
     - clock
     - period
     - outside the block, most
     - outside, least (hold)
     - left to the block
   * - ``s_re_tdata[*]``, ``s_re_tuser[*]``, ``s_re_tlast``, ``s_re_tvalid``, ``s_llr_tdata[*]``, ``s_llr_tlast``, ``s_llr_tvalid``, ``m_rpt_tready``, ``scan_en``, ``scan_in[0:14]``
     - input
     - ``clk``
     - 10,000.0
     - 5,000.0
     - 0.0
     - 5,000.0
   * - ``s_re_tready``, ``s_llr_tready``, ``m_fwd_tdata[*]``, ``m_fwd_tuser[*]``, ``m_fwd_tlast``, ``m_fwd_tvalid``, ``m_rpt_tdata[*]``, ``m_rpt_tlast``, ``m_rpt_tvalid``, ``scan_out[0:14]``
     - output
     - ``clk``
     - 10,000.0
     - 5,000.0
     - 0.0
     - 5,000.0
   * - ``ring_in[*]``, ``ring_in_valid``, ``scan_in[15]``
     - input
     - ``ring_clk``
     - 10,000.0
     - 5,000.0
     - 0.0
     - 5,000.0
   * - ``ring_out[*]``, ``ring_out_valid``, ``scan_out[15]``
     - output
     - ``ring_clk``
     - 10,000.0
     - 5,000.0
     - 0.0
     - 5,000.0
   * - ``scan_en``
     - input
     - ``ring_clk``
     - 10,000.0
     - 5,000.0
     - 0.0
     - 5,000.0

.. end budgets-shift

.. begin scan-chains

.. list-table:: Scan chains, scan pins on the north edge, x in um (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
     - ``scan_in`` pin
     - ``scan_out`` pin
   * - 0
     - ``clk``
     - 2,039
     - not traced
     - M5 x 129.084
     - M7 x 150.800
   * - 1
     - ``clk``
     - 2,039
     - not traced
     - M7 x 130.192
     - M5 x 151.932
   * - 2
     - ``clk``
     - 2,039
     - not traced
     - M5 x 131.340
     - M7 x 153.040
   * - 3
     - ``clk``
     - 2,039
     - not traced
     - M7 x 132.496
     - M5 x 154.236
   * - 4
     - ``clk``
     - 2,040
     - not traced
     - M5 x 133.644
     - M7 x 155.344
   * - 5
     - ``clk``
     - 2,039
     - not traced
     - M7 x 134.800
     - M5 x 156.492
   * - 6
     - ``clk``
     - 2,039
     - not traced
     - M5 x 135.948
     - M7 x 157.648
   * - 7
     - ``clk``
     - 2,039
     - not traced
     - M7 x 137.040
     - M5 x 158.796
   * - 8
     - ``clk``
     - 2,039
     - not traced
     - M5 x 138.204
     - M7 x 159.952
   * - 9
     - ``clk``
     - 2,040
     - not traced
     - M7 x 139.344
     - M5 x 161.052
   * - 10
     - ``clk``
     - 2,039
     - not traced
     - M5 x 140.508
     - M7 x 162.192
   * - 11
     - ``clk``
     - 2,039
     - not traced
     - M7 x 141.648
     - M5 x 163.356
   * - 12
     - ``clk``
     - 2,039
     - not traced
     - M5 x 142.764
     - M7 x 164.496
   * - 13
     - ``clk``
     - 2,039
     - not traced
     - M7 x 143.952
     - M5 x 165.660
   * - 14
     - ``clk``
     - 2,040
     - not traced
     - M5 x 145.068
     - M7 x 166.800
   * - 15
     - ``ring_clk``
     - 113
     - not traced
     - M7 x 146.192
     - M5 x 167.916

.. end scan-chains

.. begin ir-drop

.. list-table:: Static IR drop of the block at the workload's power at SS (0.63 V, 100 C), against 3% (18.9 mV) (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - rail
     - average drop (mV)
     - worst drop (mV)
     - worst drop
     - left to the chip (mV)
     - left to the chip
   * - VDD
     - 3.1
     - 13.9
     - 2.20%
     - 5.0
     - 0.80%
   * - VSS
     - 3.1
     - 16.1
     - 2.55%
     - 2.8
     - 0.45%

.. end ir-drop

.. begin ir-estimate

.. list-table:: The router's own drop estimate at an activity of 0.1 on every net, at 0.70 V (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - rail
     - power (mW)
     - average drop (mV)
     - worst drop (mV)
     - worst drop
   * - VDD
     - 559
     - 14.9
     - 247.0
     - 35.31%
   * - VSS
     - 559
     - 15.2
     - 330.0
     - 47.10%

.. end ir-estimate

.. begin power

.. list-table:: Power of the workload at SS (0.63 V, 100 C), mW (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - part
     - power
   * - total
     - 101.1
   * - SRAMs (estimate)
     - 51.3
   * - flops
     - 26.2
   * - logic
     - 14.7
   * - clock tree
     - 8.9
   * - leakage, part of the above
     - 5.2

.. end power

.. begin mean-arrival

.. list-table:: Mean clock arrival at the registers, midway between early and late, mode func, ps (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 260.9
     - 197.5
     - 163.6
   * - ``ring_clk``
     - 57.3
     - 43.2
     - 35.7

.. end mean-arrival

.. begin views

.. list-table:: Views in the build's views folder, MB (signoff-release-15, 2ae7f0d)
   :header-rows: 1

   * - file
     - size
   * - ``eridanus.gds``
     - 217.2
   * - ``eridanus.lef``
     - 0.1
   * - ``eridanus.v``
     - 27.9
   * - ``eridanus.spef``
     - 255.9
   * - ``eridanus_ss.lib``
     - 1.0
   * - ``eridanus_tt.lib``
     - 1.0
   * - ``eridanus_ff.lib``
     - 1.0
   * - ``eridanus_func.sdc``
     - 0.2
   * - ``eridanus_shift.sdc``
     - 0.2

.. end views
