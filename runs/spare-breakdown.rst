Power by class: release 1.4
===========================

The full output of ``checks/power_breakdown.py``, copied here unchanged below each heading. Both
tables were written by ``make spare-power-breakdown`` in the clean rebuild of
``runs/release-1.5.rst``, from the tile's whole sign-off (tile-spare-signoff-02) and the idle power
check of ``make spare-checks-final``. Figures are in mW at SS; a tile line of the flat table is per
tile copy. Release 1.3's tables are in ``runs/lp-breakdown.rst``, and the line-by-line comparison
in ``runs/rxbf_tile/spare-route.rst`` and ``runs/rxbf_top/spare-route.rst``.

release 1.4: tile, sign-off's power run (build/spare/signoff/rxbf_tile.full)
----------------------------------------------------------------------------

::

  spare: tile, sign-off's power run (build/spare/signoff/rxbf_tile.full)

  tile: 2.3408 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                    49    0.1263    0.2854    0.0001    0.4118  17.6%
  clock tree buffers, free           ring_clk               47    0.0050    0.0079    0.0001    0.0130   0.6%
  clock tree buffers, gated          clk                   390    0.0293    0.0761    0.0021    0.1075   4.6%
  clock tree buffers, gated          ring_clk              114    0.0000    0.0000    0.0007    0.0007   0.0%
  clock gates                        clk                   123    0.0496    0.0065    0.0006    0.0568   2.4%
  clock gates                        ring_clk              122    0.0017    0.0000    0.0006    0.0023   0.1%
  registers, free clock              clk                   391    0.4803    0.0493    0.0018    0.5313  22.7%
  registers, free clock              ring_clk               31    0.0015    0.0001    0.0001    0.0017   0.1%
  registers, gated clock             clk                  4959    0.4069    0.0214    0.0203    0.4486  19.2%
  registers, gated clock             ring_clk              960    0.0028    0.0000    0.0038    0.0066   0.3%
  hold buffers                       shift paths          1220    0.0124    0.0033    0.0014    0.0172   0.7%
  hold buffers                       functional paths        8    0.0001    0.0000    0.0000    0.0001   0.0%
  hold buffers                       clk inputs              3    0.0000    0.0000    0.0000    0.0000   0.0%
  port buffers                                              94    0.0016    0.0013    0.0002    0.0031   0.1%
  combinational                      u_filter             1235    0.1084    0.1410    0.0041    0.2535  10.8%
  combinational                      u_delay_lines        2722    0.0542    0.1083    0.0059    0.1684   7.2%
  combinational                      u_accumulator         654    0.0456    0.0594    0.0014    0.1064   4.5%
  combinational                      u_interpolator        603    0.0347    0.0452    0.0018    0.0817   3.5%
  combinational                      g_beam               2913    0.0376    0.0371    0.0039    0.0787   3.4%
  combinational                      output ports          262    0.0086    0.0139    0.0004    0.0229   1.0%
  combinational                      element_beam           53    0.0027    0.0126    0.0001    0.0154   0.7%
  combinational                      u_tap_select           58    0.0022    0.0038    0.0001    0.0061   0.3%
  combinational                      u_ring_node           372    0.0004    0.0016    0.0008    0.0028   0.1%
  combinational                      frame_slot_3            8    0.0003    0.0012    0.0000    0.0015   0.1%
  combinational                      clamped_5               3    0.0001    0.0007    0.0000    0.0007   0.0%
  combinational                      smp_data_q              3    0.0001    0.0004    0.0000    0.0005   0.0%
  combinational                      apodization           275    0.0000    0.0002    0.0002    0.0004   0.0%
  combinational                      snapshot              118    0.0000    0.0001    0.0001    0.0002   0.0%
  combinational                      frame_slot              5    0.0000    0.0001    0.0000    0.0001   0.0%
  combinational                      stage_valid            12    0.0000    0.0000    0.0000    0.0001   0.0%
  combinational                      smp_we_q                1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_frame_q             1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_2            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      offset                 16    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_swap_q              1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_run_q               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_6               1    0.0000    0.0000    0.0000    0.0000   0.0%
  spare cells                        free                  576    0.0000    0.0000    0.0006    0.0006   0.0%
  physical cells                     fill, decap, tap    23795    0.0000    0.0000    0.0000    0.0000   0.0%
  leakage LVT                                             3009                        0.0080
  leakage RVT                                            39195                        0.0432

release 1.4: flat full load of the idle power check
---------------------------------------------------

::

  spare: flat full load of the idle power check

  tile: 2.9602 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                    49    0.1263    0.2908    0.0001    0.4173  14.1%
  clock tree buffers, free           ring_clk               47    0.0050    0.0080    0.0001    0.0131   0.4%
  clock tree buffers, gated          clk                   390    0.0422    0.1153    0.0021    0.1596   5.4%
  clock tree buffers, gated          ring_clk              114    0.0000    0.0000    0.0007    0.0007   0.0%
  clock gates                        clk                   123    0.0512    0.0100    0.0006    0.0618   2.1%
  clock gates                        ring_clk              122    0.0017    0.0000    0.0006    0.0023   0.1%
  registers, free clock              clk                   391    0.5171    0.0721    0.0018    0.5911  20.0%
  registers, free clock              ring_clk               31    0.0016    0.0002    0.0001    0.0019   0.1%
  registers, gated clock             clk                  4959    0.5699    0.0306    0.0201    0.6207  21.0%
  registers, gated clock             ring_clk              960    0.0052    0.0000    0.0038    0.0089   0.3%
  hold buffers                       shift paths          1220    0.0189    0.0051    0.0015    0.0254   0.9%
  hold buffers                       functional paths        8    0.0001    0.0000    0.0000    0.0002   0.0%
  hold buffers                       clk inputs              3    0.0000    0.0000    0.0000    0.0000   0.0%
  port buffers                                              94    0.0032    0.0023    0.0001    0.0056   0.2%
  combinational                      u_filter             1235    0.1474    0.1973    0.0040    0.3486  11.8%
  combinational                      u_delay_lines        2722    0.0769    0.1475    0.0058    0.2302   7.8%
  combinational                      u_interpolator        603    0.0627    0.0847    0.0019    0.1493   5.0%
  combinational                      u_accumulator         654    0.0586    0.0802    0.0015    0.1403   4.7%
  combinational                      g_beam               2913    0.0548    0.0551    0.0049    0.1148   3.9%
  combinational                      output ports          262    0.0100    0.0162    0.0005    0.0267   0.9%
  combinational                      element_beam           53    0.0041    0.0194    0.0001    0.0236   0.8%
  combinational                      u_tap_select           58    0.0030    0.0053    0.0001    0.0083   0.3%
  combinational                      u_ring_node           372    0.0007    0.0030    0.0008    0.0045   0.2%
  combinational                      frame_slot_3            8    0.0005    0.0019    0.0000    0.0024   0.1%
  combinational                      clamped_5               3    0.0001    0.0008    0.0000    0.0009   0.0%
  combinational                      apodization           275    0.0000    0.0003    0.0002    0.0005   0.0%
  combinational                      smp_data_q              3    0.0001    0.0004    0.0000    0.0005   0.0%
  combinational                      smp_we_q                1    0.0001    0.0000    0.0000    0.0002   0.0%
  combinational                      snapshot              118    0.0000    0.0000    0.0001    0.0001   0.0%
  combinational                      frame_slot              5    0.0000    0.0001    0.0000    0.0001   0.0%
  combinational                      stage_valid            12    0.0000    0.0000    0.0000    0.0001   0.0%
  combinational                      seq_frame_q             1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      frame_slot_2            5    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      offset                 16    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_swap_q              1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      seq_run_q               1    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      clamped_6               1    0.0000    0.0000    0.0000    0.0000   0.0%
  spare cells                        free                  576    0.0000    0.0000    0.0006    0.0006   0.0%
  leakage LVT                                              928                        0.0085
  leakage RVT                                            17481                        0.0436

  top: 6.9228 mW
  class                              detail              cells  internal switching   leakage     total  share
  clock tree buffers, free           clk                    50    0.1633    0.1605    0.0002    0.3241   4.7%
  clock tree buffers, free           ring_clk               37    0.0077    0.0079    0.0002    0.0157   0.2%
  clock tree buffers, gated          clk                   450    1.3288    1.1976    0.0017    2.5281  36.5%
  clock gates                        clk                    17    0.0179    0.0283    0.0001    0.0463   0.7%
  registers, free clock              clk                   256    0.2816    0.0022    0.0008    0.2847   4.1%
  registers, free clock              ring_clk              221    0.0108    0.0001    0.0007    0.0117   0.2%
  registers, gated clock             clk                  1234    1.4558    0.0595    0.0042    1.5195  21.9%
  hold buffers                       clk inputs            619    0.1650    0.0492    0.0008    0.2151   3.1%
  hold buffers                       shift paths          1408    0.0841    0.0214    0.0023    0.1077   1.6%
  hold buffers                       functional paths     1622    0.0721    0.0244    0.0031    0.0996   1.4%
  port buffers                                             112    0.0161    0.0232    0.0001    0.0394   0.6%
  combinational                      output ports         2060    0.1319    0.2182    0.0094    0.3595   5.2%
  combinational                      u_column_0            813    0.0999    0.1875    0.0021    0.2896   4.2%
  combinational                      u_column_3            785    0.1002    0.1856    0.0017    0.2875   4.2%
  combinational                      u_column_1            743    0.0877    0.1772    0.0015    0.2663   3.8%
  combinational                      u_column_2            726    0.0852    0.1599    0.0015    0.2466   3.6%
  combinational                      u_gather             1523    0.0700    0.1298    0.0068    0.2066   3.0%
  combinational                      input_data            102    0.0210    0.0296    0.0002    0.0509   0.7%
  combinational                      u_sequencer           575    0.0045    0.0070    0.0028    0.0144   0.2%
  combinational                      u_bridge              927    0.0009    0.0013    0.0026    0.0048   0.1%
  combinational                      u_dropped_counter     124    0.0009    0.0013    0.0007    0.0029   0.0%
  combinational                      u_ignored_counter     128    0.0002    0.0004    0.0006    0.0012   0.0%
  combinational                      u_lines_counter       116    0.0000    0.0000    0.0003    0.0003   0.0%
  combinational                      line                    6    0.0000    0.0000    0.0000    0.0001   0.0%
  combinational                      u_core_reset_sync       6    0.0000    0.0000    0.0001    0.0001   0.0%
  combinational                      u_ring_reset_sync       9    0.0000    0.0000    0.0000    0.0000   0.0%
  combinational                      u_armed_sync            3    0.0000    0.0000    0.0000    0.0000   0.0%
  spare cells                        free                  192    0.0000    0.0000    0.0002    0.0002   0.0%
  leakage LVT                                             1362                        0.0180
  leakage RVT                                            13502                        0.0267

