Worst paths of run rel_1_2
==========================

Written by scripts/worst_paths.py from /var/cache/sched-rel12-build/signoff/sched/timing. Times are from the sign-off reports,
which list the five worst endpoints of each path group, merged here by slack.

func, setup at SS
-----------------

1. Slack +5.6 ps (MET), group clk: ``u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_`` to ``u_chain.g_engine[0].u_engine.g_entry[7].entry[5]$_DFF_P_/D``.
   data path 1022.5 ps in 13 stages, largest ``_52045_/Y`` (AND3x1_ASAP7_75t_R) 143.0 ps; clock latency 476.8 ps at launch and 391.4 ps at capture, skew -85.4 ps.

   ::

                         0.0161    0.0008    0.4768 ^ u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
          3   12.3301    0.1958    0.1430    0.9571 ^ _52045_/Y (AND3x1_ASAP7_75t_R)
                         0.1196    0.0087    1.4993 ^ u_chain.g_engine[0].u_engine.g_entry[7].entry[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0181    0.0017    1.5674 ^ u_chain.g_engine[0].u_engine.g_entry[7].entry[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  -0.0350    1.5324   clock uncertainty
                                   0.0110    1.5433   clock reconvergence pessimism
                                  -0.0384    1.5049   library setup time

2. Slack +15.6 ps (MET), group clk: ``u_chain.g_engine[4].u_engine.row_ge[10]$_DFF_P_`` to ``u_wb_station.out_data[319]$_DFF_P_/D``.
   data path 1054.5 ps in 15 stages, largest ``hold8316/Y`` (HB4xp67_ASAP7_75t_R) 117.1 ps; clock latency 449.0 ps at launch and 384.1 ps at capture, skew -64.9 ps; 1 hold buffer on the path, 117.1 ps.

   ::

                         0.0182    0.0009    0.4490 ^ u_chain.g_engine[4].u_engine.row_ge[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          1    1.4945    0.0470    0.1171    1.5032 v hold8316/Y (HB4xp67_ASAP7_75t_R)
                         0.0470    0.0002    1.5035 v u_wb_station.out_data[319]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0161    0.0002    1.5601 ^ u_wb_station.out_data[319]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  -0.0350    1.5251   clock uncertainty
                                   0.0163    1.5414   clock reconvergence pessimism
                                  -0.0224    1.5190   library setup time

3. Slack +19.0 ps (MET), group clk: ``u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_`` to ``u_chain.g_engine[0].u_engine.g_entry[3].entry[5]$_DFF_P_/D``.
   data path 1021.9 ps in 13 stages, largest ``_52045_/Y`` (AND3x1_ASAP7_75t_R) 143.0 ps; clock latency 476.8 ps at launch and 406.8 ps at capture, skew -70.0 ps.

   ::

                         0.0161    0.0008    0.4768 ^ u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
          3   12.3301    0.1958    0.1430    0.9571 ^ _52045_/Y (AND3x1_ASAP7_75t_R)
                         0.1193    0.0081    1.4987 ^ u_chain.g_engine[0].u_engine.g_entry[3].entry[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0117    0.0002    1.5828 ^ u_chain.g_engine[0].u_engine.g_entry[3].entry[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  -0.0350    1.5478   clock uncertainty
                                   0.0110    1.5588   clock reconvergence pessimism
                                  -0.0411    1.5177   library setup time

4. Slack +19.8 ps (MET), group clk: ``u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_`` to ``u_chain.g_engine[0].u_engine.g_entry[0].entry[5]$_DFF_P_/D``.
   data path 1022.4 ps in 13 stages, largest ``_52045_/Y`` (AND3x1_ASAP7_75t_R) 143.0 ps; clock latency 476.8 ps at launch and 408.0 ps at capture, skew -68.8 ps.

   ::

                         0.0161    0.0008    0.4768 ^ u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
          3   12.3301    0.1958    0.1430    0.9571 ^ _52045_/Y (AND3x1_ASAP7_75t_R)
                         0.1195    0.0086    1.4992 ^ u_chain.g_engine[0].u_engine.g_entry[0].entry[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0118    0.0004    1.5840 ^ u_chain.g_engine[0].u_engine.g_entry[0].entry[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  -0.0350    1.5490   clock uncertainty
                                   0.0110    1.5600   clock reconvergence pessimism
                                  -0.0411    1.5190   library setup time

5. Slack +20.2 ps (MET), group clk: ``u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_`` to ``u_chain.g_engine[0].u_engine.g_entry[1].entry[5]$_DFF_P_/D``.
   data path 1022.3 ps in 13 stages, largest ``_52045_/Y`` (AND3x1_ASAP7_75t_R) 143.0 ps; clock latency 476.8 ps at launch and 408.1 ps at capture, skew -68.7 ps.

   ::

                         0.0161    0.0008    0.4768 ^ u_chain.g_engine[0].u_engine.free[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
          3   12.3301    0.1958    0.1430    0.9571 ^ _52045_/Y (AND3x1_ASAP7_75t_R)
                         0.1195    0.0085    1.4991 ^ u_chain.g_engine[0].u_engine.g_entry[1].entry[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0125    0.0003    1.5841 ^ u_chain.g_engine[0].u_engine.g_entry[1].entry[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  -0.0350    1.5491   clock uncertainty
                                   0.0110    1.5601   clock reconvergence pessimism
                                  -0.0408    1.5193   library setup time

func, hold at FF
----------------

1. Slack +5.6 ps (MET), group clk: ``u_wb_station.out_data[90]$_DFF_P_`` to ``g_pair[1].u_pair.x_addend[26]$_DFF_P_/D``.
   data path 71.3 ps in 3 stages, largest ``u_wb_station.out_data[90]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 44.6 ps; clock latency 237.3 ps at launch and 303.1 ps at capture, skew +65.8 ps.

   ::

                         0.0107    0.0010    0.2373 ^ u_wb_station.out_data[90]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          2    6.7317    0.0438    0.0446    0.2819 ^ u_wb_station.out_data[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0076    0.0000    0.3086 v g_pair[1].u_pair.x_addend[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0078    0.0008    0.3031 ^ g_pair[1].u_pair.x_addend[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3111   clock uncertainty
                                  -0.0123    0.2989   clock reconvergence pessimism
                                   0.0041    0.3030   library hold time

2. Slack +6.2 ps (MET), group clk: ``u_wb_station.out_data[472]$_DFF_P_`` to ``g_pair[7].u_pair.u_ram_a.u_macro/wdata_in[24]``.
   data path 99.4 ps in 4 stages, largest ``u_wb_station.out_data[472]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 33.7 ps; clock latency 234.9 ps at launch and 280.1 ps at capture, skew +45.2 ps; macro pin ``g_pair[7].u_pair.u_ram_a.u_macro/wdata_in[24]``.

   ::

                         0.0095    0.0005    0.2349 ^ u_wb_station.out_data[472]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          3    2.4206    0.0207    0.0337    0.2687 ^ u_wb_station.out_data[472]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0231    0.0006    0.3343 v g_pair[7].u_pair.u_ram_a.u_macro/wdata_in[24] (fakeregfile_64x64)
                         0.0193    0.0030    0.2801 ^ g_pair[7].u_pair.u_ram_a.u_macro/wclk (fakeregfile_64x64)
                                   0.0080    0.2881   clock uncertainty
                                  -0.0099    0.2782   clock reconvergence pessimism
                                   0.0500    0.3282   library hold time

3. Slack +6.4 ps (MET), group clk: ``u_wb_station.out_data[107]$_DFF_P_`` to ``g_pair[1].u_pair.x_addend[43]$_DFF_P_/D``.
   data path 69.3 ps in 2 stages, largest ``u_wb_station.out_data[107]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 52.8 ps; clock latency 236.4 ps at launch and 300.1 ps at capture, skew +63.7 ps.

   ::

                         0.0092    0.0003    0.2364 ^ u_wb_station.out_data[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          3   11.7853    0.0736    0.0528    0.2892 ^ u_wb_station.out_data[107]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0149    0.0000    0.3057 v g_pair[1].u_pair.x_addend[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0075    0.0005    0.3001 ^ g_pair[1].u_pair.x_addend[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3081   clock uncertainty
                                  -0.0123    0.2959   clock reconvergence pessimism
                                   0.0034    0.2993   library hold time

4. Slack +7.7 ps (MET), group clk: ``u_wb_station.out_data[253]$_DFF_P_`` to ``g_pair[3].u_pair.x_addend[61]$_DFF_P_/D``.
   data path 69.0 ps in 3 stages, largest ``u_wb_station.out_data[253]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 32.3 ps; clock latency 238.3 ps at launch and 299.9 ps at capture, skew +61.6 ps.

   ::

                         0.0089    0.0007    0.2383 ^ u_wb_station.out_data[253]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          2    2.0094    0.0185    0.0323    0.2706 ^ u_wb_station.out_data[253]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0068    0.0000    0.3073 v g_pair[3].u_pair.x_addend[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0073    0.0002    0.2999 ^ g_pair[3].u_pair.x_addend[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3079   clock uncertainty
                                  -0.0123    0.2956   clock reconvergence pessimism
                                   0.0041    0.2997   library hold time

5. Slack +7.7 ps (MET), group clk: ``u_wb_station.out_data[250]$_DFF_P_`` to ``g_pair[3].u_pair.x_addend[58]$_DFF_P_/D``.
   data path 70.6 ps in 3 stages, largest ``u_wb_station.out_data[250]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 32.0 ps; clock latency 237.9 ps at launch and 300.6 ps at capture, skew +62.7 ps.

   ::

                         0.0098    0.0009    0.2379 ^ u_wb_station.out_data[250]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          2    1.8309    0.0175    0.0320    0.2699 ^ u_wb_station.out_data[250]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0072    0.0000    0.3085 v g_pair[3].u_pair.x_addend[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0098    0.0014    0.3006 ^ g_pair[3].u_pair.x_addend[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3086   clock uncertainty
                                  -0.0123    0.2963   clock reconvergence pessimism
                                   0.0045    0.3009   library hold time

shift, setup at SS
------------------

1. Slack +4764.0 ps (MET), group path delay: ``rst_n`` to ``u_status_cdc.u_core_rst_sync.stage1$_DFF_P_/D``.
   data path 739.3 ps in 11 stages, largest ``place5984/Y`` (BUFx2_ASAP7_75t_L) 149.3 ps; 1 hold buffer on the path, 101.0 ps.

   ::

                                   4.0000    4.4568 ^ input external delay
          1    2.0830    0.0637    0.1010    4.5668 ^ hold7771/Y (HB4xp67_ASAP7_75t_R)
         22   16.2213    0.1110    0.1493    5.1795 ^ place5984/Y (BUFx2_ASAP7_75t_L)
                         0.1189    0.0166    5.1961 ^ u_status_cdc.u_core_rst_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  10.0000   10.0000   max_delay
                                  -0.0399    9.9601   library setup time

2. Slack +4898.2 ps (MET), group clk: ``rst_n`` to ``g_pair[3].u_pair.u_h2_gate.u_icg/ENA``.
   data path 846.4 ps in 12 stages, largest ``_78606_/Y`` (NAND2x1_ASAP7_75t_R) 168.2 ps; input delay counted from the reference pin at 456.8 ps, capture clock at 299.6 ps (-157.2 ps); 1 hold buffer on the path, 123.9 ps.

   ::

                                   4.0000    4.4568 v input external delay
          1    2.0831    0.0571    0.1239    4.5887 v hold7771/Y (HB4xp67_ASAP7_75t_R)
          1   16.1705    0.2576    0.1682    5.2889 ^ _78606_/Y (NAND2x1_ASAP7_75t_R)
                         0.2598    0.0143    5.3032 ^ g_pair[3].u_pair.u_h2_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
                         0.0161    0.0011   10.2996 ^ g_pair[3].u_pair.u_h2_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
                                  -0.0350   10.2646   clock uncertainty
                                   0.0000   10.2646   clock reconvergence pessimism
                                  -0.0632   10.2014   library setup time

3. Slack +4899.6 ps (MET), group clk: ``rst_n`` to ``g_pair[0].u_pair.u_m_gate.u_icg/ENA``.
   data path 849.4 ps in 12 stages, largest ``_78435_/Y`` (NAND2x1_ASAP7_75t_R) 142.2 ps; input delay counted from the reference pin at 456.8 ps, capture clock at 301.8 ps (-155.0 ps); 1 hold buffer on the path, 123.9 ps.

   ::

                                   4.0000    4.4568 v input external delay
          1    2.0831    0.0571    0.1239    4.5887 v hold7771/Y (HB4xp67_ASAP7_75t_R)
          1    7.8604    0.1463    0.1422    5.2999 ^ _78435_/Y (NAND2x1_ASAP7_75t_R)
                         0.1471    0.0064    5.3062 ^ g_pair[0].u_pair.u_m_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
                         0.0139    0.0004   10.3018 ^ g_pair[0].u_pair.u_m_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
                                  -0.0350   10.2668   clock uncertainty
                                   0.0000   10.2668   clock reconvergence pessimism
                                  -0.0609   10.2059   library setup time

4. Slack +4900.8 ps (MET), group clk: ``rst_n`` to ``g_pair[0].u_pair.u_h2_gate.u_icg/ENA``.
   data path 854.3 ps in 12 stages, largest ``_78434_/Y`` (NAND2x1_ASAP7_75t_R) 146.4 ps; input delay counted from the reference pin at 456.8 ps, capture clock at 307.1 ps (-149.7 ps); 1 hold buffer on the path, 123.9 ps.

   ::

                                   4.0000    4.4568 v input external delay
          1    2.0831    0.0571    0.1239    4.5887 v hold7771/Y (HB4xp67_ASAP7_75t_R)
          1    9.2376    0.1618    0.1464    5.3041 ^ _78434_/Y (NAND2x1_ASAP7_75t_R)
                         0.1626    0.0070    5.3111 ^ g_pair[0].u_pair.u_h2_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
                         0.0183    0.0016   10.3071 ^ g_pair[0].u_pair.u_h2_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
                                  -0.0350   10.2721   clock uncertainty
                                   0.0000   10.2721   clock reconvergence pessimism
                                  -0.0603   10.2119   library setup time

5. Slack +4903.9 ps (MET), group clk: ``rst_n`` to ``g_pair[0].u_pair.u_r_gate.u_icg/ENA``.
   data path 845.4 ps in 12 stages, largest ``_78436_/Y`` (NAND2x1_ASAP7_75t_R) 140.2 ps; input delay counted from the reference pin at 456.8 ps, capture clock at 301.6 ps (-155.2 ps); 1 hold buffer on the path, 123.9 ps.

   ::

                                   4.0000    4.4568 v input external delay
          1    2.0831    0.0571    0.1239    4.5887 v hold7771/Y (HB4xp67_ASAP7_75t_R)
          1    7.6688    0.1390    0.1402    5.2979 ^ _78436_/Y (NAND2x1_ASAP7_75t_R)
                         0.1394    0.0043    5.3022 ^ g_pair[0].u_pair.u_r_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
                         0.0138    0.0002   10.3016 ^ g_pair[0].u_pair.u_r_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
                                  -0.0350   10.2666   clock uncertainty
                                   0.0000   10.2666   clock reconvergence pessimism
                                  -0.0605   10.2061   library setup time

shift, hold at FF
-----------------

1. Slack +5.6 ps (MET), group clk: ``u_wb_station.out_data[90]$_DFF_P_`` to ``g_pair[1].u_pair.x_addend[26]$_DFF_P_/D``.
   data path 71.3 ps in 3 stages, largest ``u_wb_station.out_data[90]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 44.6 ps; clock latency 237.3 ps at launch and 303.1 ps at capture, skew +65.8 ps.

   ::

                         0.0107    0.0010    0.2373 ^ u_wb_station.out_data[90]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          2    6.7317    0.0438    0.0446    0.2819 ^ u_wb_station.out_data[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0076    0.0000    0.3086 v g_pair[1].u_pair.x_addend[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0078    0.0008    0.3031 ^ g_pair[1].u_pair.x_addend[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3111   clock uncertainty
                                  -0.0123    0.2989   clock reconvergence pessimism
                                   0.0041    0.3030   library hold time

2. Slack +6.2 ps (MET), group clk: ``u_wb_station.out_data[472]$_DFF_P_`` to ``g_pair[7].u_pair.u_ram_a.u_macro/wdata_in[24]``.
   data path 99.4 ps in 4 stages, largest ``u_wb_station.out_data[472]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 33.7 ps; clock latency 234.9 ps at launch and 280.1 ps at capture, skew +45.2 ps; macro pin ``g_pair[7].u_pair.u_ram_a.u_macro/wdata_in[24]``.

   ::

                         0.0095    0.0005    0.2349 ^ u_wb_station.out_data[472]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          3    2.4206    0.0207    0.0337    0.2687 ^ u_wb_station.out_data[472]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0231    0.0006    0.3343 v g_pair[7].u_pair.u_ram_a.u_macro/wdata_in[24] (fakeregfile_64x64)
                         0.0193    0.0030    0.2801 ^ g_pair[7].u_pair.u_ram_a.u_macro/wclk (fakeregfile_64x64)
                                   0.0080    0.2881   clock uncertainty
                                  -0.0099    0.2782   clock reconvergence pessimism
                                   0.0500    0.3282   library hold time

3. Slack +6.4 ps (MET), group clk: ``u_wb_station.out_data[107]$_DFF_P_`` to ``g_pair[1].u_pair.x_addend[43]$_DFF_P_/D``.
   data path 69.3 ps in 2 stages, largest ``u_wb_station.out_data[107]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 52.8 ps; clock latency 236.4 ps at launch and 300.1 ps at capture, skew +63.7 ps.

   ::

                         0.0092    0.0003    0.2364 ^ u_wb_station.out_data[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          3   11.7853    0.0736    0.0528    0.2892 ^ u_wb_station.out_data[107]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0149    0.0000    0.3057 v g_pair[1].u_pair.x_addend[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0075    0.0005    0.3001 ^ g_pair[1].u_pair.x_addend[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3081   clock uncertainty
                                  -0.0123    0.2959   clock reconvergence pessimism
                                   0.0034    0.2993   library hold time

4. Slack +7.7 ps (MET), group clk: ``u_wb_station.out_data[253]$_DFF_P_`` to ``g_pair[3].u_pair.x_addend[61]$_DFF_P_/D``.
   data path 69.0 ps in 3 stages, largest ``u_wb_station.out_data[253]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 32.3 ps; clock latency 238.3 ps at launch and 299.9 ps at capture, skew +61.6 ps.

   ::

                         0.0089    0.0007    0.2383 ^ u_wb_station.out_data[253]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          2    2.0094    0.0185    0.0323    0.2706 ^ u_wb_station.out_data[253]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0068    0.0000    0.3073 v g_pair[3].u_pair.x_addend[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0073    0.0002    0.2999 ^ g_pair[3].u_pair.x_addend[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3079   clock uncertainty
                                  -0.0123    0.2956   clock reconvergence pessimism
                                   0.0041    0.2997   library hold time

5. Slack +7.7 ps (MET), group clk: ``u_wb_station.out_data[250]$_DFF_P_`` to ``g_pair[3].u_pair.x_addend[58]$_DFF_P_/D``.
   data path 70.6 ps in 3 stages, largest ``u_wb_station.out_data[250]$_DFF_P_/QN`` (SDFHx1_ASAP7_75t_L) 32.0 ps; clock latency 237.9 ps at launch and 300.6 ps at capture, skew +62.7 ps.

   ::

                         0.0098    0.0009    0.2379 ^ u_wb_station.out_data[250]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          2    1.8309    0.0175    0.0320    0.2699 ^ u_wb_station.out_data[250]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                         0.0072    0.0000    0.3085 v g_pair[3].u_pair.x_addend[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                         0.0098    0.0014    0.3006 ^ g_pair[3].u_pair.x_addend[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   0.0080    0.3086   clock uncertainty
                                  -0.0123    0.2963   clock reconvergence pessimism
                                   0.0045    0.3009   library hold time

