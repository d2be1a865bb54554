Power by class: release 1.1 and release 1.3
===========================================

The full output of ``checks/power_breakdown.py``, copied here unchanged below each heading. The
release 1.1 tables were written by ``make eco-power-breakdown`` in the project's folder, from the
release 1.1 tile's sign-off power run (tile-eco-power-01) and the idle power check on the ECO
tree, whose built files are byte-identical to release 1.1's (``runs/release-1.3.rst``). The
release 1.3 tables were written by ``make lp-power-breakdown`` in the clean rebuild of
``runs/release-1.3.rst``, from the tile's whole sign-off (tile-lp-signoff-02) and the idle power
check of ``make lp-checks-final``. Figures are in mW at SS; a tile line of the flat tables is per
tile copy. Lines of the tile are those of ``rxbf_tile``, lines of the top the top's own cells.

release 1.1: tile, sign-off's power run (build/eco/signoff/rxbf_tile.power)
---------------------------------------------------------------------------

::


  tile: 3.1026 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                   139    0.4282    0.3442    0.0005    0.7728  24.9%
  clock tree buffers, free           ring_clk               89    0.0133    0.0090    0.0003    0.0226   0.7%
  clock tree buffers, gated          clk                   239    0.1100    0.1497    0.0029    0.2626   8.5%
  clock tree buffers, gated          ring_clk              113    0.0000    0.0000    0.0010    0.0011   0.0%
  clock gates                        clk                   107    0.0387    0.0061    0.0005    0.0454   1.5%
  clock gates                        ring_clk              122    0.0017    0.0000    0.0006    0.0023   0.1%
  registers, free clock              clk                   391    0.4838    0.0548    0.0019    0.5405  17.4%
  registers, free clock              ring_clk               31    0.0015    0.0001    0.0001    0.0017   0.1%
  registers, gated clock             clk                  4959    0.6126    0.0282    0.0202    0.6609  21.3%
  registers, gated clock             ring_clk              960    0.0028    0.0000    0.0038    0.0066   0.2%
  hold buffers                       clk inputs            137    0.0048    0.0012    0.0004    0.0063   0.2%
  hold buffers                       shift paths          1055    0.0028    0.0008    0.0011    0.0047   0.2%
  hold buffers                       functional paths       13    0.0001    0.0000    0.0000    0.0001   0.0%
  port buffers                                              95    0.0016    0.0014    0.0003    0.0034   0.1%
  combinational                      u_filter             1206    0.1166    0.1366    0.0057    0.2589   8.3%
  combinational                      u_delay_lines        2692    0.0546    0.1102    0.0068    0.1715   5.5%
  combinational                      u_accumulator         647    0.0471    0.0612    0.0018    0.1101   3.5%
  combinational                      g_beam               3481    0.0474    0.0426    0.0070    0.0970   3.1%
  combinational                      u_interpolator        605    0.0362    0.0397    0.0028    0.0787   2.5%
  combinational                      output ports          351    0.0085    0.0120    0.0007    0.0212   0.7%
  combinational                      element_beam           56    0.0033    0.0163    0.0002    0.0198   0.6%
  combinational                      u_tap_select           61    0.0023    0.0030    0.0002    0.0055   0.2%
  combinational                      snapshot              120    0.0010    0.0040    0.0001    0.0051   0.2%
  combinational                      u_ring_node           388    0.0004    0.0016    0.0013    0.0033   0.1%
  combinational                      apodization           266    0.0000    0.0000    0.0001    0.0001   0.0%
  combinational                      frame_slot              5    0.0000    0.0001    0.0000    0.0001   0.0%
  combinational                      stage_valid            12    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      smp_we_q                1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_frame_q             1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_2            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_3            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      offset                 16    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_swap_q              1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_run_q               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_5               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_6               1    0.0000    0.0000    0.0000    0.0000   0.0%
  physical cells                     fill, decap, tap    23603    0.0000    0.0000    0.0000    0.0000   0.0%
  leakage LVT                                             3744                        0.0167
  leakage RVT                                            38231                        0.0435

release 1.3: tile, sign-off's power run (build/lp/signoff/rxbf_tile.full)
-------------------------------------------------------------------------

::


  tile: 2.3259 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                    49    0.1237    0.2836    0.0001    0.4075  17.5%
  clock tree buffers, free           ring_clk               37    0.0043    0.0076    0.0001    0.0120   0.5%
  clock tree buffers, gated          clk                   389    0.0290    0.0739    0.0021    0.1050   4.5%
  clock tree buffers, gated          ring_clk               89    0.0000    0.0000    0.0006    0.0006   0.0%
  clock gates                        clk                   123    0.0499    0.0065    0.0006    0.0570   2.5%
  clock gates                        ring_clk              122    0.0017    0.0000    0.0006    0.0023   0.1%
  registers, free clock              clk                   391    0.4806    0.0482    0.0018    0.5307  22.8%
  registers, free clock              ring_clk               31    0.0015    0.0001    0.0001    0.0017   0.1%
  registers, gated clock             clk                  4959    0.4069    0.0220    0.0203    0.4492  19.3%
  registers, gated clock             ring_clk              960    0.0028    0.0000    0.0038    0.0066   0.3%
  hold buffers                       shift paths          1499    0.0073    0.0020    0.0018    0.0111   0.5%
  hold buffers                       functional paths       15    0.0001    0.0000    0.0000    0.0001   0.0%
  hold buffers                       clk inputs              3    0.0000    0.0000    0.0000    0.0000   0.0%
  port buffers                                              94    0.0024    0.0013    0.0003    0.0039   0.2%
  combinational                      u_filter             1208    0.1066    0.1454    0.0039    0.2559  11.0%
  combinational                      u_delay_lines        2723    0.0528    0.1048    0.0055    0.1631   7.0%
  combinational                      u_accumulator         657    0.0459    0.0633    0.0015    0.1107   4.8%
  combinational                      u_interpolator        605    0.0347    0.0448    0.0017    0.0812   3.5%
  combinational                      g_beam               2906    0.0376    0.0373    0.0040    0.0789   3.4%
  combinational                      output ports          269    0.0082    0.0142    0.0004    0.0229   1.0%
  combinational                      element_beam           57    0.0035    0.0132    0.0001    0.0168   0.7%
  combinational                      u_tap_select           55    0.0021    0.0029    0.0001    0.0050   0.2%
  combinational                      u_ring_node           382    0.0004    0.0016    0.0009    0.0029   0.1%
  combinational                      snapshot              119    0.0000    0.0001    0.0001    0.0002   0.0%
  combinational                      apodization           269    0.0000    0.0000    0.0002    0.0002   0.0%
  combinational                      frame_slot              5    0.0000    0.0001    0.0000    0.0001   0.0%
  combinational                      stage_valid            11    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      smp_we_q                1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_frame_q             1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      offset                 17    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_3            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_2            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_swap_q              1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_run_q               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_5               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_6               1    0.0000    0.0000    0.0000    0.0000   0.0%
  physical cells                     fill, decap, tap    23937    0.0000    0.0000    0.0000    0.0000   0.0%
  leakage LVT                                             2683                        0.0075
  leakage RVT                                            39314                        0.0431

release 1.1: flat full load of the idle power check
---------------------------------------------------

::


  tile: 3.9350 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                   139    0.4284    0.3523    0.0005    0.7812  19.9%
  clock tree buffers, free           ring_clk               89    0.0133    0.0091    0.0003    0.0227   0.6%
  clock tree buffers, gated          clk                   239    0.1639    0.2303    0.0028    0.3970  10.1%
  clock tree buffers, gated          ring_clk              113    0.0000    0.0000    0.0010    0.0010   0.0%
  clock gates                        clk                   107    0.0397    0.0092    0.0005    0.0494   1.3%
  clock gates                        ring_clk              122    0.0017    0.0000    0.0006    0.0023   0.1%
  registers, free clock              clk                   391    0.5209    0.0806    0.0019    0.6034  15.3%
  registers, free clock              ring_clk               31    0.0016    0.0002    0.0001    0.0019   0.0%
  registers, gated clock             clk                  4959    0.8891    0.0420    0.0200    0.9512  24.2%
  registers, gated clock             ring_clk              960    0.0052    0.0000    0.0038    0.0089   0.2%
  hold buffers                       clk inputs            137    0.0105    0.0026    0.0002    0.0133   0.3%
  hold buffers                       shift paths          1055    0.0039    0.0012    0.0011    0.0062   0.2%
  hold buffers                       functional paths       13    0.0002    0.0001    0.0000    0.0003   0.0%
  port buffers                                              95    0.0033    0.0022    0.0003    0.0058   0.1%
  combinational                      u_filter             1206    0.1595    0.1903    0.0056    0.3553   9.0%
  combinational                      u_delay_lines        2692    0.0776    0.1495    0.0067    0.2337   5.9%
  combinational                      u_accumulator         647    0.0610    0.0840    0.0018    0.1469   3.7%
  combinational                      u_interpolator        605    0.0661    0.0768    0.0029    0.1458   3.7%
  combinational                      g_beam               3481    0.0682    0.0543    0.0090    0.1315   3.3%
  combinational                      element_beam           56    0.0051    0.0252    0.0001    0.0303   0.8%
  combinational                      output ports          351    0.0108    0.0150    0.0008    0.0266   0.7%
  combinational                      snapshot              120    0.0015    0.0060    0.0001    0.0076   0.2%
  combinational                      u_tap_select           61    0.0031    0.0040    0.0002    0.0073   0.2%
  combinational                      u_ring_node           388    0.0007    0.0030    0.0013    0.0050   0.1%
  combinational                      apodization           266    0.0000    0.0000    0.0002    0.0002   0.0%
  combinational                      smp_we_q                1    0.0001    0.0000    0.0000    0.0002   0.0%
  combinational                      frame_slot              5    0.0000    0.0001    0.0000    0.0001   0.0%
  combinational                      stage_valid            12    0.0000    0.0000    0.0000    0.0001   0.0%
  combinational                      seq_frame_q             1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_2            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_3            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      offset                 16    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_swap_q              1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_run_q               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_5               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_6               1    0.0000    0.0000    0.0000    0.0000   0.0%
  leakage LVT                                             2055                        0.0183
  leakage RVT                                            16317                        0.0437

  top: 8.3778 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                    43    0.2590    0.1867    0.0003    0.4459   5.3%
  clock tree buffers, free           ring_clk               34    0.0090    0.0077    0.0002    0.0169   0.2%
  clock tree buffers, gated          clk                   431    2.4628    1.4026    0.0029    3.8683  46.2%
  clock gates                        clk                    17    0.0180    0.0388    0.0001    0.0568   0.7%
  registers, free clock              clk                   256    0.2821    0.0024    0.0008    0.2854   3.4%
  registers, free clock              ring_clk              221    0.0108    0.0002    0.0007    0.0117   0.1%
  registers, gated clock             clk                  1234    1.4650    0.0582    0.0042    1.5273  18.2%
  hold buffers                       clk inputs            671    0.1617    0.0532    0.0008    0.2157   2.6%
  hold buffers                       shift paths          1271    0.0755    0.0192    0.0021    0.0968   1.2%
  hold buffers                       functional paths     1517    0.0694    0.0241    0.0025    0.0960   1.1%
  port buffers                                             118    0.0172    0.0245    0.0001    0.0418   0.5%
  combinational                      output ports         2003    0.1370    0.2116    0.0097    0.3583   4.3%
  combinational                      u_column_0            774    0.0966    0.1841    0.0020    0.2827   3.4%
  combinational                      u_column_1            742    0.0890    0.1819    0.0016    0.2724   3.3%
  combinational                      u_column_3            786    0.0905    0.1711    0.0017    0.2633   3.1%
  combinational                      u_column_2            726    0.0872    0.1705    0.0016    0.2593   3.1%
  combinational                      u_gather             1567    0.0743    0.1345    0.0067    0.2156   2.6%
  combinational                      input_data             86    0.0149    0.0241    0.0002    0.0392   0.5%
  combinational                      u_sequencer           564    0.0051    0.0080    0.0023    0.0154   0.2%
  combinational                      u_bridge              935    0.0011    0.0018    0.0020    0.0049   0.1%
  combinational                      u_dropped_counter     129    0.0008    0.0016    0.0003    0.0027   0.0%
  combinational                      u_lines_counter       123    0.0002    0.0002    0.0003    0.0007   0.0%
  combinational                      u_ignored_counter     126    0.0000    0.0000    0.0004    0.0004   0.0%
  combinational                      line                    5    0.0001    0.0000    0.0001    0.0002   0.0%
  combinational                      u_ring_reset_sync       7    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      u_core_reset_sync       5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      u_armed_sync            5    0.0000    0.0000    0.0000    0.0000   0.0%
  leakage LVT                                             1227                        0.0164
  leakage RVT                                            13169                        0.0273

release 1.3: flat full load of the idle power check
---------------------------------------------------

::


  tile: 2.9414 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                    49    0.1238    0.2885    0.0001    0.4125  14.0%
  clock tree buffers, free           ring_clk               37    0.0043    0.0077    0.0001    0.0121   0.4%
  clock tree buffers, gated          clk                   389    0.0419    0.1124    0.0021    0.1564   5.3%
  clock tree buffers, gated          ring_clk               89    0.0000    0.0000    0.0006    0.0006   0.0%
  clock gates                        clk                   123    0.0514    0.0099    0.0006    0.0619   2.1%
  clock gates                        ring_clk              122    0.0017    0.0000    0.0006    0.0023   0.1%
  registers, free clock              clk                   391    0.5174    0.0702    0.0019    0.5895  20.0%
  registers, free clock              ring_clk               31    0.0016    0.0002    0.0001    0.0019   0.1%
  registers, gated clock             clk                  4959    0.5699    0.0316    0.0201    0.6217  21.1%
  registers, gated clock             ring_clk              960    0.0052    0.0000    0.0038    0.0089   0.3%
  hold buffers                       shift paths          1499    0.0105    0.0030    0.0018    0.0153   0.5%
  hold buffers                       functional paths       15    0.0001    0.0000    0.0000    0.0002   0.0%
  hold buffers                       clk inputs              3    0.0000    0.0000    0.0000    0.0000   0.0%
  port buffers                                              94    0.0049    0.0022    0.0002    0.0073   0.2%
  combinational                      u_filter             1208    0.1454    0.2042    0.0038    0.3534  12.0%
  combinational                      u_delay_lines        2723    0.0748    0.1416    0.0055    0.2219   7.5%
  combinational                      u_interpolator        605    0.0629    0.0843    0.0018    0.1491   5.1%
  combinational                      u_accumulator         657    0.0595    0.0868    0.0015    0.1478   5.0%
  combinational                      g_beam               2906    0.0541    0.0556    0.0050    0.1147   3.9%
  combinational                      output ports          269    0.0094    0.0162    0.0005    0.0262   0.9%
  combinational                      element_beam           57    0.0053    0.0204    0.0001    0.0258   0.9%
  combinational                      u_tap_select           55    0.0028    0.0040    0.0001    0.0068   0.2%
  combinational                      u_ring_node           382    0.0007    0.0030    0.0009    0.0046   0.2%
  combinational                      apodization           269    0.0000    0.0000    0.0002    0.0002   0.0%
  combinational                      smp_we_q                1    0.0001    0.0000    0.0000    0.0002   0.0%
  combinational                      snapshot              119    0.0000    0.0000    0.0001    0.0001   0.0%
  combinational                      frame_slot              5    0.0000    0.0001    0.0000    0.0001   0.0%
  combinational                      stage_valid            11    0.0000    0.0000    0.0000    0.0001   0.0%
  combinational                      seq_frame_q             1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_3            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_2            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      offset                 17    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_swap_q              1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_run_q               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_6               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_5               1    0.0000    0.0000    0.0000    0.0000   0.0%
  leakage LVT                                              874                        0.0080
  leakage RVT                                            17186                        0.0434

  top: 7.1495 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                    44    0.1652    0.1611    0.0002    0.3265   4.6%
  clock tree buffers, free           ring_clk               46    0.0074    0.0082    0.0002    0.0158   0.2%
  clock tree buffers, gated          clk                   485    1.4073    1.2486    0.0018    2.6577  37.2%
  clock gates                        clk                    17    0.0179    0.0249    0.0001    0.0429   0.6%
  registers, free clock              clk                   256    0.2818    0.0024    0.0008    0.2850   4.0%
  registers, free clock              ring_clk              221    0.0108    0.0002    0.0007    0.0117   0.2%
  registers, gated clock             clk                  1234    1.4575    0.0590    0.0042    1.5207  21.3%
  hold buffers                       clk inputs            657    0.1503    0.0467    0.0008    0.1979   2.8%
  hold buffers                       shift paths          1490    0.0907    0.0243    0.0024    0.1175   1.6%
  hold buffers                       functional paths     1690    0.0769    0.0249    0.0033    0.1051   1.5%
  port buffers                                             118    0.0173    0.0250    0.0001    0.0424   0.6%
  combinational                      output ports         2840    0.1617    0.2689    0.0092    0.4398   6.2%
  combinational                      u_column_1            805    0.0979    0.1871    0.0020    0.2870   4.0%
  combinational                      u_column_0            861    0.0949    0.1772    0.0021    0.2743   3.8%
  combinational                      u_column_2            788    0.0862    0.1753    0.0019    0.2634   3.7%
  combinational                      u_gather             1958    0.0885    0.1521    0.0076    0.2482   3.5%
  combinational                      u_column_3            831    0.0845    0.1569    0.0018    0.2432   3.4%
  combinational                      input_data             91    0.0138    0.0214    0.0003    0.0355   0.5%
  combinational                      u_sequencer           591    0.0081    0.0147    0.0025    0.0253   0.4%
  combinational                      u_bridge              994    0.0011    0.0018    0.0025    0.0054   0.1%
  combinational                      u_dropped_counter     129    0.0009    0.0018    0.0004    0.0031   0.0%
  combinational                      u_ignored_counter     128    0.0000    0.0001    0.0005    0.0006   0.0%
  combinational                      u_lines_counter       121    0.0000    0.0000    0.0003    0.0003   0.0%
  combinational                      strobe                  3    0.0000    0.0000    0.0001    0.0001   0.0%
  combinational                      u_ring_reset_sync       8    0.0000    0.0000    0.0001    0.0001   0.0%
  combinational                      u_armed_sync            4    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      u_core_reset_sync       5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      line                    1    0.0000    0.0000    0.0000    0.0000   0.0%
  leakage LVT                                             1735                        0.0181
  leakage RVT                                            14681                        0.0279

