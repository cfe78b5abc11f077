slow corner, clock insertion from the clock pin in ps, with the driving cell of the constraints
  ports            clock     registers        smallest     mean  largest
  context inputs   core_clk        258           302.2    348.1    391.6
  context outputs  core_clk        258           325.1    362.7    408.7
  timestamp        core_clk         32           327.0    356.7    386.4
  ring inputs      ring_clk        150           118.0    130.4    142.7
  ring outputs     ring_clk         33           118.2    130.6    142.6
slow corner, slack in ps, model less flat, sampled ports and the largest difference of each group
  group           port              check     model     flat difference
  context input   in_start          setup     278.6    276.1      2.5
  context input   in_start          hold       56.6     59.5     -2.9
  context input   in_valid          setup     275.3    272.8      2.5
  context input   in_valid          hold       52.3     55.2     -2.9
  context input   in_data[0]        setup     269.6    267.1      2.5
  context input   in_data[0]        hold       51.1     54.0     -2.8
  context input   in_data[127]      setup     285.3    282.8      2.5
  context input   in_data[127]      hold       40.6     43.5     -2.9
  context input   in_data[255]      setup     242.2    239.7      2.5
  context input   in_data[255]      hold       64.6     67.6     -3.0
  context input   in_data[232]      hold       62.5     65.5     -3.0
  timestamp       ts_value[0]       setup     153.8    151.3      2.5
  timestamp       ts_value[0]       hold       68.5     71.4     -2.9
  timestamp       ts_value[31]      setup     150.9    148.4      2.5
  timestamp       ts_value[31]      hold       71.9     74.8     -2.9
  timestamp       ts_value[5]       hold       67.9     70.9     -3.0
  context output  out_start         setup     214.7    218.1     -3.4
  context output  out_start         hold      176.9    174.7      2.2
  context output  out_valid         setup     201.5    204.9     -3.4
  context output  out_valid         hold      190.1    187.5      2.5
  context output  out_data[0]       setup     210.7    214.1     -3.3
  context output  out_data[0]       hold      180.1    177.6      2.5
  context output  out_data[128]     setup     190.3    193.7     -3.4
  context output  out_data[128]     hold      200.6    198.0      2.6
  context output  out_data[255]     setup     175.5    178.9     -3.4
  context output  out_data[255]     hold      214.1    211.6      2.5
  context output  out_data[171]     setup     191.0    194.6     -3.6
  ring input      ring_in_valid     setup    5145.5   5144.4      1.2
  ring input      ring_in_valid     hold       70.3     72.0     -1.7
  ring input      ring_in_data[0]   setup    5772.4   5771.2      1.2
  ring input      ring_in_data[0]   hold       71.1     72.8     -1.7
  ring input      ring_in_data[31]  setup    5558.7   5557.7      1.1
  ring input      ring_in_data[31]  hold       52.0     53.7     -1.8
  ring input      ring_in_data[28]  hold       65.3     67.1     -1.8
  ring output     ring_out_valid    setup    5785.3   5787.4     -2.1
  ring output     ring_out_valid    hold      144.8    143.5      1.4
  ring output     ring_out_data[0]  setup    5692.1   5694.3     -2.2
  ring output     ring_out_data[0]  hold      224.5    223.1      1.3
  ring output     ring_out_data[31] setup    5785.5   5787.5     -2.1
  ring output     ring_out_data[31] hold      145.6    144.2      1.4
  ring output     ring_out_data[8]  setup    5693.6   5695.8     -2.2
  reset           core_rst_n        setup    1114.8    811.7    303.2 (not judged)
  scan input      scan_in[0]        setup    1048.8    745.2    303.6 (not judged)
  scan output     scan_out[7]       setup     423.0    787.1   -364.0 (not judged)
  largest difference -3.6 ps (out_data[171] setup) over 1228 judged checks, bound 5 ps
  violations 0
typical corner, clock insertion from the clock pin in ps, with the driving cell of the constraints
  ports            clock     registers        smallest     mean  largest
  context inputs   core_clk        258           215.0    247.8    279.1
  context outputs  core_clk        258           231.3    258.2    291.1
  timestamp        core_clk         32           235.0    255.7    276.5
  ring inputs      ring_clk        150            82.6     91.3    100.4
  ring outputs     ring_clk         33            82.8     91.5    100.3
typical corner, slack in ps, model less flat, sampled ports and the largest difference of each group
  group           port              check     model     flat difference
  context input   in_start          setup     347.7    345.5      2.2
  context input   in_start          hold       34.4     37.2     -2.9
  context input   in_valid          setup     346.0    343.7      2.3
  context input   in_valid          hold       31.2     34.0     -2.9
  context input   in_data[0]        setup     347.0    344.8      2.2
  context input   in_data[0]        hold       25.9     28.8     -2.9
  context input   in_data[127]      setup     353.7    351.4      2.2
  context input   in_data[127]      hold       19.6     22.4     -2.8
  context input   in_data[255]      setup     331.5    329.3      2.3
  context input   in_data[255]      hold       36.1     38.9     -2.8
  context input   in_data[104]      hold       24.3     27.1     -2.9
  timestamp       ts_value[0]       setup     242.1    239.8      2.3
  timestamp       ts_value[0]       hold       35.2     38.1     -2.8
  timestamp       ts_value[31]      setup     239.8    237.6      2.2
  timestamp       ts_value[31]      hold       37.1     39.9     -2.8
  timestamp       ts_value[30]      hold       37.4     40.2     -2.8
  context output  out_start         setup     290.8    294.0     -3.2
  context output  out_start         hold      117.1    114.8      2.3
  context output  out_valid         setup     282.0    285.2     -3.1
  context output  out_valid         hold      124.9    122.6      2.3
  context output  out_data[0]       setup     288.4    291.6     -3.2
  context output  out_data[0]       hold      118.9    116.7      2.3
  context output  out_data[128]     setup     274.8    278.0     -3.2
  context output  out_data[128]     hold      132.0    129.7      2.3
  context output  out_data[255]     setup     263.6    266.8     -3.2
  context output  out_data[255]     hold      141.9    139.7      2.3
  context output  out_data[46]      setup     273.0    276.3     -3.3
  ring input      ring_in_valid     setup    5417.1   5416.1      0.9
  ring input      ring_in_valid     hold       45.2     46.6     -1.4
  ring input      ring_in_data[0]   setup    5837.5   5836.4      1.1
  ring input      ring_in_data[0]   hold       44.2     45.7     -1.4
  ring input      ring_in_data[31]  setup    5695.4   5694.1      1.2
  ring input      ring_in_data[31]  hold       31.4     32.9     -1.5
  ring input      ring_in_data[10]  hold       31.5     32.9     -1.5
  ring output     ring_out_valid    setup    5850.1   5851.7     -1.6
  ring output     ring_out_valid    hold       94.4     93.2      1.3
  ring output     ring_out_data[0]  setup    5792.6   5794.1     -1.5
  ring output     ring_out_data[0]  hold      145.6    144.3      1.3
  ring output     ring_out_data[31] setup    5850.2   5851.8     -1.6
  ring output     ring_out_data[31] hold       94.5     93.2      1.3
  ring output     ring_out_data[9]  setup    5758.7   5760.6     -2.0
  reset           core_rst_n        setup    1072.4    853.7    218.7 (not judged)
  scan input      scan_in[0]        setup    1030.9    811.8    219.1 (not judged)
  scan output     scan_out[7]       setup     576.8    838.4   -261.6 (not judged)
  largest difference -3.3 ps (out_data[46] setup) over 1228 judged checks, bound 5 ps
  violations 0
fast corner, clock insertion from the clock pin in ps, with the driving cell of the constraints
  ports            clock     registers        smallest     mean  largest
  context inputs   core_clk        258           165.4    190.8    215.3
  context outputs  core_clk        258           179.0    199.7    224.5
  timestamp        core_clk         32           182.9    198.6    214.4
  ring inputs      ring_clk        150            63.2     70.0     77.1
  ring outputs     ring_clk         33            63.6     70.1     77.0
fast corner, slack in ps, model less flat, sampled ports and the largest difference of each group
  group           port              check     model     flat difference
  context input   in_start          setup     384.1    381.8      2.3
  context input   in_start          hold       19.6     22.3     -2.8
  context input   in_valid          setup     383.0    380.6      2.3
  context input   in_valid          hold       17.9     20.7     -2.8
  context input   in_data[0]        setup     386.2    383.9      2.3
  context input   in_data[0]        hold       14.0     16.8     -2.8
  context input   in_data[127]      setup     390.6    388.3      2.3
  context input   in_data[127]      hold       10.4     13.2     -2.7
  context input   in_data[255]      setup     378.6    376.3      2.3
  context input   in_data[255]      hold       18.6     21.4     -2.7
  timestamp       ts_value[0]       setup     287.9    285.6      2.3
  timestamp       ts_value[0]       hold       18.4     21.1     -2.7
  timestamp       ts_value[31]      setup     286.1    283.8      2.3
  timestamp       ts_value[31]      hold       20.0     22.7     -2.7
  timestamp       ts_value[1]       hold       19.4     22.1     -2.7
  context output  out_start         setup     332.8    335.9     -3.1
  context output  out_start         hold       84.3     82.0      2.3
  context output  out_valid         setup     326.9    330.0     -3.1
  context output  out_valid         hold       89.4     87.1      2.3
  context output  out_data[0]       setup     331.2    334.4     -3.1
  context output  out_data[0]       hold       85.7     83.3      2.3
  context output  out_data[128]     setup     322.0    325.2     -3.1
  context output  out_data[128]     hold       94.4     92.0      2.3
  context output  out_data[255]     setup     313.7    316.8     -3.1
  context output  out_data[255]     hold      101.8     99.5      2.3
  context output  out_data[60]      setup     328.9    332.1     -3.2
  ring input      ring_in_valid     setup    5567.3   5566.4      0.8
  ring input      ring_in_valid     hold       29.0     30.4     -1.4
  ring input      ring_in_data[0]   setup    5869.5   5868.4      1.1
  ring input      ring_in_data[0]   hold       27.8     29.2     -1.4
  ring input      ring_in_data[31]  setup    5771.2   5770.1      1.1
  ring input      ring_in_data[31]  hold       17.8     19.2     -1.5
  ring input      ring_in_data[29]  hold       16.7     18.2     -1.5
  ring output     ring_out_valid    setup    5885.6   5887.2     -1.6
  ring output     ring_out_valid    hold       65.7     64.5      1.2
  ring output     ring_out_data[0]  setup    5847.6   5849.3     -1.7
  ring output     ring_out_data[0]  hold      100.4     99.2      1.2
  ring output     ring_out_data[31] setup    5886.0   5887.5     -1.6
  ring output     ring_out_data[31] hold       65.5     64.3      1.2
  ring output     ring_out_data[2]  setup    5816.9   5818.6     -1.7
  reset           core_rst_n        setup    1047.5    877.3    170.2 (not judged)
  scan input      scan_in[0]        setup    1019.5    849.0    170.5 (not judged)
  scan output     scan_out[7]       setup     663.4    867.5   -204.1 (not judged)
  largest difference -3.2 ps (out_data[60] setup) over 1228 judged checks, bound 5 ps
  violations 0
check-model exit 0
