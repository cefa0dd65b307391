.. ============================================================================
.. R08_release.rst: release 1.0 sign-off from a clean checkout
.. ============================================================================

R08 Release 1.0
===============

A fresh checkout of commit 53dec5c, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` once: the rebuild from RTL
to GDS, the leakage recovery and the views of the recovered database, the
sign-off command with the release bars on both configurations, the project's
own checks on each database, and the reports of this record. It took 72
minutes and ended with the lines below.

.. code-block:: text

   17 passed, 0 failed
   SIGNOFF PASS ifec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ifec_leakage: 31 passed; not applicable: antenna, rebuilt, levels

Against R07, the ``faults`` check now runs instead of being not applicable,
with six planted faults in ``ifec`` and two in ``ifec_leakage``, each caught
by its check. ``goals`` holds the outline goal of the limits (die area at
most 28,786 um2, measured 28,785 um2). The pending list is empty. The
netlist and the layout are those of R05 to R07, so every figure and the
record check agree with them, as given in the following table.

===============================  ==============  ==============
Figure                           ifec            ifec_leakage
===============================  ==============  ==============
Setup slack, func, SS            +35.7 ps        +15.2 ps
Setup slack, func, FF            +434.5 ps       +414.8 ps
Hold slack, func, SS             +26.0 ps        +29.7 ps
Hold slack, func and shift, FF   +7.9 ps         +7.9 ps
Power of the workload, TT        40.84 mW        40.68 mW
Leakage at TT 25 C               0.541 mW        0.528 mW
Leakage of standard cells        0.0256 mW       0.0122 mW
Leakage of the four SRAMs        0.5156 mW       0.5156 mW
Static IR drop, worst rail       1.92% (VSS)     1.91% (VSS)
Vt mix RVT / LVT / SLVT          74.6/22.0/3.4%  84.7/15.1/0.2%
Die area                         28,785 um2      28,785 um2
===============================  ==============  ==============

An earlier checkout of the same commit gave the same verdicts and the same
figures in two calls, because the first asked for ``--release --record``,
which the sign-off command refuses together. Its worst-path tables are
byte-identical to these, and its views differ only in the GDS checksum,
since the stream holds its write date.

The leakage split comes from ``make leakage-split`` on the power reports of
the two runs, and the Vt mix of the handed-off database from
``build/ifec/views/ifec_vt_mix.rpt``, whose total is the following.

.. code-block:: text

   region        cells     SLVT      %      LVT      %      RVT      %
   total         47073       88    0.2     7105   15.1    39880   84.7
   Left out: 4276 tap, 457480 fill and 0 decap cells, and 4 SRAM macros

The hand-off manifest begins as follows.

.. code-block:: text

   database  13_leakage
   commit    53dec5c

   file                     bytes  sha256 (first 16)  database
   ifec.gds              98228070  bc9ed37b59f88b29   13_leakage
   ifec.v                 5848513  bbcd3486fa8980f6   13_leakage
   ifec.lef                 62295  8c191da34328a30d   13_leakage
   ifec_func_ss.lib        350943  1571786e3fa194b5   13_leakage

Worst paths
-----------

The tables below were written by ``make worst-paths`` (``scripts/
worst_paths.tcl``) from the sign-off reports of this run. Each group's worst
endpoint and slack come from the sign-off's own timing figures, and the path
is reported again on the same database, parasitics and constraints for its
largest stage delays, to within 0.5 ps of the sign-off slack. Stage delays
are in ps.

The worst setup path of the signed-off block at SS is the backward ACS loop
row (+35.7 ps). In the handed-off block it lies outside the groups: from the
control counter ``u_control.count[2]`` to the backward branch-metric register
``u_backward_branch.difference_high[3]`` (+15.2 ps).

The signed-off block, configuration ``ifec``:

=============  ===================  =================================================  ===============================================  ==========  ===================
Check          Group                Startpoint                                         Endpoint                                         Slack (ps)  Largest stages (ps)
=============  ===================  =================================================  ===============================================  ==========  ===================
setup SS       forward ACS loop     ``u_forward.metric[105]$_DFF_P_/QN``               ``u_forward.g_hold.held_metric[12]$_DFF_P_/D``   53.1        ``u_forward.metric[105]$_DFF_P_`` SDFHx1_ASAP7_75t_R 91.4, ``_74933_`` FAx1_ASAP7_75t_R 89.4, ``_74998_`` AO221x1_ASAP7_75t_L 76.8
setup SS       backward ACS loop    ``u_backward.metric[378]$_DFF_P_/QN``              ``u_backward.g_hold.held_metric[83]$_DFF_P_/D``  35.7        ``_65922_`` FAx1_ASAP7_75t_R 137.8, ``u_backward.metric[378]$_DFF_P_`` SDFHx1_ASAP7_75t_R 118.4, ``_65897_`` AO32x1_ASAP7_75t_L 69.2
setup SS       SRAM write           ``u_store.write_metric[340]$_DFF_P_/QN``           ``u_store.u_bank1_high.u_macro/wd_in[116]``      651.9       ``u_store.write_metric[340]$_DFF_P_`` SDFHx1_ASAP7_75t_R 146.0, ``_46395_`` INVx1_ASAP7_75t_R 109.0, ``rebuffer1006`` INVx1_ASAP7_75t_R 91.0
setup SS       SRAM read            ``u_store.u_bank0_low.u_macro/rd_out[0]``          ``u_store.read_metric[195]$_DFF_P_/D``           256.1 [#]_  ``u_store.u_bank0_low.u_macro`` fakeram7_64x256 239.8, ``_63423_`` FAx1_ASAP7_75t_R 88.5, ``rebuffer2350`` BUFx10_ASAP7_75t_R 62.4
setup SS       combine              ``u_backward.base_metric[6]$_DFF_P_/QN``           ``u_combine.rebased[797]$_DFF_P_/D``             150.5       ``load_slew5627`` BUFx4_ASAP7_75t_R 110.2, ``rebuffer1834`` BUFx4_ASAP7_75t_R 107.4, ``rebuffer5035`` BUFx5_ASAP7_75t_R 103.5
setup SS       input stream ports   ``in_valid``                                       ``u_input.capture_clip[0]$_DFFE_PP_/D``          382.0 [#]_  ``_50186_`` AND4x1_ASAP7_75t_R 75.9, ``_50189_`` OA222x2_ASAP7_75t_R 55.0, ``_50187_`` INVx1_ASAP7_75t_R 46.2
setup SS       output stream ports  ``u_output.out_llr0[2]$_DFF_P_/QN``                ``out_llr0[2]``                                  397.2       ``u_output.out_llr0[2]$_DFF_P_`` SDFHx1_ASAP7_75t_R 105.1, ``output5316`` BUFx2_ASAP7_75t_R 69.1, ``_45996_`` INVx1_ASAP7_75t_R 61.9
setup SS       AXI ports            ``axi_araddr[7]``                                  ``u_regs.axi_rdata[8]$_SDFFE_PP0P_/D``           636.4       ``_80286_`` OR4x1_ASAP7_75t_R 72.5, ``_80288_`` AND4x2_ASAP7_75t_R 61.5, ``_80309_`` AO332x1_ASAP7_75t_R 61.3
setup SS       clk to aclk          ``reset_copy$_DFF_P_/QN``                          ``u_regs.axi_wready$_SDFF_PP0_/D``               630.7 [#]_  ``reset_copy$_DFF_P_`` SDFHx1_ASAP7_75t_R 85.4, ``_80553_`` AND4x1_ASAP7_75t_R 75.3, ``rebuffer1291`` INVx1_ASAP7_75t_R 72.7
setup SS       aclk to clk          ``u_regs.clear_corrected$_SDFF_PP0_/QN``           ``u_output.corrected[28]$_SDFF_PP0_/D``          561.4 [#]_  ``u_regs.clear_corrected$_SDFF_PP0_`` SDFHx1_ASAP7_75t_R 102.1, ``rebuffer4400`` INVx1_ASAP7_75t_R 76.3, ``rebuffer2292`` BUFx3_ASAP7_75t_R 69.4
hold FF        forward ACS loop     ``u_forward.g_hold.held_metric[118]$_DFF_P_/QN``   ``u_forward.metric[118]$_DFF_P_/D``              15.0        ``u_forward.g_hold.held_metric[118]$_DFF_P_`` SDFHx1_ASAP7_75t_R 38.0, ``_74024_`` INVx1_ASAP7_75t_R 5.9, net ``_06113_`` 0.1
hold FF        backward ACS loop    ``u_backward.g_hold.held_metric[100]$_DFF_P_/QN``  ``u_backward.metric[100]$_DFF_P_/D``             14.2        ``u_backward.g_hold.held_metric[100]$_DFF_P_`` SDFHx1_ASAP7_75t_R 38.7, ``_72386_`` INVx1_ASAP7_75t_R 6.1, net ``_05834_`` 0.1
hold FF        SRAM write           ``u_store.write_metric[378]$_DFF_P_/QN``           ``u_store.u_bank1_high.u_macro/wd_in[154]``      20.9        ``u_store.write_metric[378]$_DFF_P_`` SDFHx1_ASAP7_75t_R 45.2, ``_46433_`` INVx2_ASAP7_75t_R 20.1, net ``_07947_`` 2.9
hold FF        SRAM read            ``u_store.u_bank0_high.u_macro/rd_out[1]``         ``u_store.read_metric[1]$_DFF_P_/D``             202.8 [#]_  ``u_store.u_bank0_high.u_macro`` fakeram7_64x256 196.2, ``_62361_`` FAx1_ASAP7_75t_R 18.0, ``_62356_`` AO332x2_ASAP7_75t_SL 14.4
hold FF        combine              ``u_combine.tag_sign[3]$_DFF_P_/QN``               ``u_combine.tag_sign[5]$_DFF_P_/D``              24.3        ``u_combine.tag_sign[3]$_DFF_P_`` SDFHx1_ASAP7_75t_R 39.1, ``_50151_`` INVx1_ASAP7_75t_R 6.2, net ``_00794_`` 0.1
hold FF        input stream ports   ``in_llr0[1]``                                     ``u_input.capture_llr0[1]$_DFF_P_/D``            16.3        ``hold8111`` HB3xp67_ASAP7_75t_R 32.6, ``input5249`` HB1xp67_ASAP7_75t_R 15.3, net ``in_llr0[1]`` 1.5
hold FF        output stream ports  ``u_output.out_start$_SDFF_PP0_/QN``               ``out_start``                                    46.5        ``u_output.out_start$_SDFF_PP0_`` SDFHx1_ASAP7_75t_R 38.3, ``output5326`` BUFx2_ASAP7_75t_R 17.9, ``_46044_`` INVx1_ASAP7_75t_R 5.8
hold FF        AXI ports            ``axi_wdata[0]``                                   ``u_regs.write_data[0]$_DFFE_PP_/D``             7.9         ``input5241`` HB1xp67_ASAP7_75t_R 18.5, ``_54069_`` AO32x1_ASAP7_75t_R 16.4, net ``axi_wdata[0]`` 1.5
hold FF        clk to aclk          ``reset_delayed$_DFF_P_/QN``                       ``u_regs.axi_awready$_SDFF_PP0_/D``              19.6 [#]_   ``reset_delayed$_DFF_P_`` SDFHx1_ASAP7_75t_R 41.2, ``_80553_`` AND4x1_ASAP7_75t_R 14.7, ``_80573_`` AND3x1_ASAP7_75t_R 12.9
hold FF        aclk to clk          ``u_regs.ctrl_enable$_SDFFE_PP1P_/QN``             ``u_input.capture_enable$_DFF_P_/D``             48.1        ``u_regs.ctrl_enable$_SDFFE_PP1P_`` SDFHx1_ASAP7_75t_R 34.9, ``rebuffer2186`` INVx2_ASAP7_75t_R 17.8, ``hold9565`` HB1xp67_ASAP7_75t_R 17.2
shift hold FF  all paths            ``axi_wdata[0]``                                   ``u_regs.write_data[0]$_DFFE_PP_/D``             7.9         ``input5241`` HB1xp67_ASAP7_75t_R 18.5, ``_54069_`` AO32x1_ASAP7_75t_R 16.4, net ``axi_wdata[0]`` 1.5
=============  ===================  =================================================  ===============================================  ==========  ===================

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_store.read_metric[195]$_DFF_P_/D``
   starts at ``u_combine.tag_high[0]$_DFF_P_/QN`` (232.9 ps), and the worst row of the group is ``u_store.u_bank1_low.u_macro/rd_out[1]`` to
   ``u_store.read_metric[4]$_DFF_P_/D`` (381.5 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_input.capture_clip[0]$_DFFE_PP_/D``
   starts at ``rst_n`` (331.3 ps), and the worst row of the group is ``in_llr1[3]`` to
   ``u_input.capture_llr1[3]$_DFF_P_/D`` (470.4 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_regs.axi_wready$_SDFF_PP0_/D``
   starts at ``rst_n`` (359.8 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_output.corrected[28]$_SDFF_PP0_/D``
   starts at ``u_output.g_slot[1].entry[12]$_DFF_P_/QN`` (374.1 ps), and the worst row of the group is ``u_regs.ctrl_enable$_SDFFE_PP1P_/QN`` to
   ``u_input.capture_enable$_DFF_P_/D`` (802.1 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_store.read_metric[1]$_DFF_P_/D``
   starts at ``u_combine.tag_high[0]$_DFF_P_/QN`` (73.0 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_regs.axi_awready$_SDFF_PP0_/D``
   starts at ``axi_bready`` (16.6 ps), and the worst row of the group is ``u_output.corrected[12]$_SDFF_PP0_/QN`` to
   ``u_regs.axi_rdata[12]$_SDFFE_PP0P_/D`` (27.3 ps).

The handed-off block, configuration ``ifec_leakage``:

=============  ===================  =================================================  ===============================================  ==========  ===================
Check          Group                Startpoint                                         Endpoint                                         Slack (ps)  Largest stages (ps)
=============  ===================  =================================================  ===============================================  ==========  ===================
setup SS       forward ACS loop     ``u_forward.metric[196]$_DFF_P_/QN``               ``u_forward.g_hold.held_metric[204]$_DFF_P_/D``  30.9        ``u_forward.metric[196]$_DFF_P_`` SDFHx1_ASAP7_75t_R 97.3, ``_51742_`` AO32x1_ASAP7_75t_R 76.9, ``_51830_`` XNOR2x2_ASAP7_75t_R 61.3
setup SS       backward ACS loop    ``u_backward.metric[386]$_DFF_P_/QN``              ``u_backward.g_hold.held_metric[17]$_DFF_P_/D``  30.2        ``u_backward.metric[386]$_DFF_P_`` SDFHx1_ASAP7_75t_L 128.0, ``_66531_`` FAx1_ASAP7_75t_L 107.3, ``_66474_`` AO32x2_ASAP7_75t_R 95.7
setup SS       SRAM write           ``u_store.write_metric[340]$_DFF_P_/QN``           ``u_store.u_bank1_high.u_macro/wd_in[116]``      651.9       ``u_store.write_metric[340]$_DFF_P_`` SDFHx1_ASAP7_75t_R 146.0, ``_46395_`` INVx1_ASAP7_75t_R 109.0, ``rebuffer1006`` INVx1_ASAP7_75t_R 91.0
setup SS       SRAM read            ``u_store.u_bank1_low.u_macro/rd_out[0]``          ``u_store.read_metric[209]$_DFF_P_/D``           155.4 [#]_  ``u_store.u_bank1_low.u_macro`` fakeram7_64x256 239.8, ``_61779_`` AO332x2_ASAP7_75t_R 83.7, ``_63497_`` FAx1_ASAP7_75t_R 76.9
setup SS       combine              ``u_backward.base_metric[1]$_DFF_P_/QN``           ``u_combine.rebased[860]$_DFF_P_/D``             77.5        ``_61702_`` FAx1_ASAP7_75t_R 167.6, ``rebuffer1786`` BUFx3_ASAP7_75t_R 110.0, ``u_backward.base_metric[1]$_DFF_P_`` SDFHx4_ASAP7_75t_R 108.8
setup SS       input stream ports   ``in_valid``                                       ``u_input.capture_clip[0]$_DFFE_PP_/D``          380.5 [#]_  ``_50186_`` AND4x1_ASAP7_75t_R 75.9, ``_50189_`` OA222x2_ASAP7_75t_R 55.0, ``_50187_`` INVx1_ASAP7_75t_R 46.2
setup SS       output stream ports  ``u_output.out_llr0[2]$_DFF_P_/QN``                ``out_llr0[2]``                                  398.2       ``u_output.out_llr0[2]$_DFF_P_`` SDFHx1_ASAP7_75t_R 105.1, ``output5316`` BUFx2_ASAP7_75t_R 69.1, ``_45996_`` INVx1_ASAP7_75t_R 61.9
setup SS       AXI ports            ``axi_araddr[7]``                                  ``u_regs.axi_rdata[8]$_SDFFE_PP0P_/D``           636.4       ``_80286_`` OR4x1_ASAP7_75t_R 72.5, ``_80288_`` AND4x2_ASAP7_75t_R 61.5, ``_80309_`` AO332x1_ASAP7_75t_R 61.3
setup SS       clk to aclk          ``reset_copy$_DFF_P_/QN``                          ``u_regs.axi_wready$_SDFF_PP0_/D``               630.9 [#]_  ``reset_copy$_DFF_P_`` SDFHx1_ASAP7_75t_R 85.4, ``_80553_`` AND4x1_ASAP7_75t_R 75.3, ``rebuffer1291`` INVx1_ASAP7_75t_R 72.7
setup SS       aclk to clk          ``u_regs.clear_corrected$_SDFF_PP0_/QN``           ``u_output.corrected[28]$_SDFF_PP0_/D``          561.4 [#]_  ``u_regs.clear_corrected$_SDFF_PP0_`` SDFHx1_ASAP7_75t_R 102.1, ``rebuffer4400`` INVx1_ASAP7_75t_R 76.3, ``rebuffer2292`` BUFx3_ASAP7_75t_R 69.4
hold FF        forward ACS loop     ``u_forward.g_hold.held_metric[118]$_DFF_P_/QN``   ``u_forward.metric[118]$_DFF_P_/D``              15.0        ``u_forward.g_hold.held_metric[118]$_DFF_P_`` SDFHx1_ASAP7_75t_R 38.0, ``_74024_`` INVx1_ASAP7_75t_R 5.9, net ``_06113_`` 0.1
hold FF        backward ACS loop    ``u_backward.g_hold.held_metric[100]$_DFF_P_/QN``  ``u_backward.metric[100]$_DFF_P_/D``             14.2        ``u_backward.g_hold.held_metric[100]$_DFF_P_`` SDFHx1_ASAP7_75t_R 38.7, ``_72386_`` INVx1_ASAP7_75t_R 6.1, net ``_05834_`` 0.1
hold FF        SRAM write           ``u_store.write_metric[378]$_DFF_P_/QN``           ``u_store.u_bank1_high.u_macro/wd_in[154]``      20.9        ``u_store.write_metric[378]$_DFF_P_`` SDFHx1_ASAP7_75t_R 45.2, ``_46433_`` INVx2_ASAP7_75t_R 20.1, net ``_07947_`` 2.9
hold FF        SRAM read            ``u_store.u_bank0_high.u_macro/rd_out[153]``       ``u_store.read_metric[153]$_DFF_P_/D``           206.1 [#]_  ``u_store.u_bank0_high.u_macro`` fakeram7_64x256 196.2, ``_63200_`` AO221x1_ASAP7_75t_R 25.2, ``_63199_`` AO222x2_ASAP7_75t_R 18.5
hold FF        combine              ``u_combine.tag_sign[3]$_DFF_P_/QN``               ``u_combine.tag_sign[5]$_DFF_P_/D``              24.3        ``u_combine.tag_sign[3]$_DFF_P_`` SDFHx1_ASAP7_75t_R 39.1, ``_50151_`` INVx1_ASAP7_75t_R 6.2, net ``_00794_`` 0.1
hold FF        input stream ports   ``in_llr0[1]``                                     ``u_input.capture_llr0[1]$_DFF_P_/D``            17.5        ``hold8111`` HB3xp67_ASAP7_75t_R 32.6, ``input5249`` HB1xp67_ASAP7_75t_R 15.3, net ``in_llr0[1]`` 1.5
hold FF        output stream ports  ``u_output.out_start$_SDFF_PP0_/QN``               ``out_start``                                    45.4        ``u_output.out_start$_SDFF_PP0_`` SDFHx1_ASAP7_75t_R 38.3, ``output5326`` BUFx2_ASAP7_75t_R 17.9, ``_46044_`` INVx1_ASAP7_75t_R 5.8
hold FF        AXI ports            ``axi_wdata[0]``                                   ``u_regs.write_data[0]$_DFFE_PP_/D``             7.9         ``input5241`` HB1xp67_ASAP7_75t_R 18.5, ``_54069_`` AO32x1_ASAP7_75t_R 16.4, net ``axi_wdata[0]`` 1.5
hold FF        clk to aclk          ``reset_delayed$_DFF_P_/QN``                       ``u_regs.axi_awready$_SDFF_PP0_/D``              19.6 [#]_   ``reset_delayed$_DFF_P_`` SDFHx1_ASAP7_75t_R 41.2, ``_80553_`` AND4x1_ASAP7_75t_R 14.7, ``_80573_`` AND3x1_ASAP7_75t_R 12.9
hold FF        aclk to clk          ``u_regs.ctrl_enable$_SDFFE_PP1P_/QN``             ``u_input.capture_enable$_DFF_P_/D``             48.4        ``u_regs.ctrl_enable$_SDFFE_PP1P_`` SDFHx1_ASAP7_75t_R 34.9, ``rebuffer2186`` INVx2_ASAP7_75t_R 17.8, ``hold9565`` HB1xp67_ASAP7_75t_R 17.2
shift hold FF  all paths            ``axi_wdata[0]``                                   ``u_regs.write_data[0]$_DFFE_PP_/D``             7.9         ``input5241`` HB1xp67_ASAP7_75t_R 18.5, ``_54069_`` AO32x1_ASAP7_75t_R 16.4, net ``axi_wdata[0]`` 1.5
=============  ===================  =================================================  ===============================================  ==========  ===================

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_store.read_metric[209]$_DFF_P_/D``
   starts at ``u_combine.tag_first$_DFF_P_/QN`` (91.1 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_input.capture_clip[0]$_DFFE_PP_/D``
   starts at ``rst_n`` (330.1 ps), and the worst row of the group is ``in_llr1[3]`` to
   ``u_input.capture_llr1[3]$_DFF_P_/D`` (469.3 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_regs.axi_wready$_SDFF_PP0_/D``
   starts at ``rst_n`` (346.8 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_output.corrected[28]$_SDFF_PP0_/D``
   starts at ``u_output.g_slot[0].entry[13]$_DFF_P_/QN`` (188.4 ps), and the worst row of the group is ``u_regs.ctrl_enable$_SDFFE_PP1P_/QN`` to
   ``u_input.capture_enable$_DFF_P_/D`` (801.6 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_store.read_metric[153]$_DFF_P_/D``
   starts at ``u_combine.tag_high[0]$_DFF_P_/QN`` (110.1 ps).

.. [#] Found by a search from the group's startpoints. In sta.tsv the worst path to ``u_regs.axi_awready$_SDFF_PP0_/D``
   starts at ``axi_bready`` (16.6 ps), and the worst row of the group is ``u_output.corrected[12]$_SDFF_PP0_/QN`` to
   ``u_regs.axi_rdata[12]$_SDFFE_PP0P_/D`` (27.1 ps).

Not checked
-----------

The drc check of each configuration sampled 61 of the die's 304 windows. Two
more draws of 61 windows on the handed-off layout (``--only drc --seed 2``
and ``--seed 3``, run on the earlier checkout) passed as well, and their
overlap with the release draw was not counted. The
SRAM is a black box in DRC and LVS, ASAP7 has no LVS deck (the check traced
metal and vias to the cells' pins), and every figure through an SRAM rests on
its typical-only view. ``scan_en`` transitions are not timed in either mode.
