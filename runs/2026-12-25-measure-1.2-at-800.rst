Release 1.2 timed at 1.25 GHz
==============================

Before any change for the 1.25 GHz grade, we timed release 1.2's clean-run
database (the clean run of b9ecf66) with the 1.25 GHz constraints
(``constraints/func_1250.sdc``: ``clk`` at 800 ps, ``clk_csr`` at 1.6 ns, 445 ps
for the stream ports, 288 ps for the MAC, core and scan ports, 720 ps for the
AXI4-Lite ports and ``rst_csr_n``). Both the final database (``6_final.odb``,
after leakage recovery) and the one before recovery (``6_1_fill.odb``, the
closure ECO's output) were timed at SS, TT and FF, with sign-off's extraction
of each corner. Recovery only swaps cell flavours, so the routed wires and
their extraction are the same for both. The table sorts every endpoint's worst
path into a unit, a pipeline stage or a port group, and it decides what is cut
in the RTL and what is left to cells and placement.

Commands
--------

.. code-block:: text

   # one corner and mode a session; clocks are propagated (GRADE_IDEAL_CLOCKS=1 for
   # synthesized or placed databases); GRADE_SCAN_FREE=1 times shift with scan_en free,
   # since with scan_en held at 1 this session leaves the SI pins untimed
   GRADE_DATABASE=<clean run 1.2>/base/6_final.odb GRADE_CORNER=SS GRADE_MODE=func \
   GRADE_SDC=constraints/func_1250.sdc GRADE_SLACK_MAX=1e9 GRADE_OUT=r12_6_final_SS_func.tsv \
   CHECK_PARASITICS=<clean run 1.2>/signoff/cloister_srp/parasitics \
     openroad -exit scripts/grade_paths.tcl
   python3 scripts/grade_table.py --rst r12_6_final_SS_func.tsv
   # what-ifs: GRADE_FLAVOUR=L swaps every data cell to LVT (clock cells keep theirs),
   # GRADE_NO_WIRE=1 drops the wires; on 1_synth.odb together they give logic alone in LVT

The same session with the 1.125 GHz constraints gives sign-off's figures for
1.2 to the digit (setup +10.1 ps at SS in ``func``, hold +29.1 ps at SS and
+8.4 ps at FF, shift setup +1,472.3 ps at SS), so its endpoints and clocks are
sign-off's. A first version of this record had timed with ideal clocks; every
figure here is from the propagated clocks.

Summary
-------

=========================  ======  =====  ===========  ==========  =========  =========
database                   corner  mode   setup WNS    setup TNS   failing    hold WNS
=========================  ======  =====  ===========  ==========  =========  =========
final                      SS      func   -78.9        -39,649.9   1,130      +29.1
final                      TT      func   +85.3        0           0          +18.5
final                      FF      func   +137.9       0           0          +8.4
before recovery            SS      func   -71.7        -22,005.8   786        +29.1
before recovery            TT      func   +98.5        0           0          +18.5
before recovery            FF      func   +143.8       0           0          +8.4
final                      SS      shift  +1,472.3     0           0          +29.1
final                      TT      shift  +1,639.0     0           0          +18.5
final                      FF      shift  +1,726.1     0           0          +8.4
before recovery            SS      shift  +1,474.8     0           0          +29.1
before recovery            TT      shift  +1,639.0     0           0          +18.5
before recovery            FF      shift  +1,726.1     0           0          +8.4
=========================  ======  =====  ===========  ==========  =========  =========

Only SS setup in ``func`` fails, by 89 ps less 10.1 ps of 1.2's margin, as
the plan's stage budget says. Hold does not depend on the period and passes.
Shift was timed with ``scan_en`` free, as the flow's shift hold repair times
it.

By unit, stage and port group, SS, final database
-------------------------------------------------

   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   unit or port group                     endpoints  failing  worst slack (ps)  TNS (ps)  worst path                                                                                             cells L/R/SL
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   lane stage 5                           1887       621      -78.9             -21197.5  ``g_lane[0].u_lane.stage4_stream[60]$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage5_imag[110]$_DFF_P_/D``   1/13/1
   lane stage 6                           212        44       -78.4             -1831.5   ``g_lane[3].u_lane.stage5_real[37]$_DFF_P_/QN`` to ``g_lane[3].u_lane.stage6_real[11]$_DFF_P_/D``      2/7/13
   lane stage 7                           614        85       -78.2             -2657.9   ``g_lane[2].u_lane.stage6_real[11]$_DFF_P_/QN`` to ``g_lane[2].u_lane.stage7_square[11]$_DFF_P_/D``    2/12/0
   lane stage 8                           190        14       -75.0             -687.8    ``g_lane[0].u_lane.stage7_square[54]$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage8_energy[22]$_DFF_P_/D``  2/8/12
   lane stage 9                           257        127      -73.6             -5576.7   ``g_lane[3].u_lane.sum[1]$_SDFF_PP1_/QN`` to ``g_lane[3].u_lane.sum[20]$_SDFF_PP1_/D``                 5/11/7
   power control                          729        163      -69.6             -5597.6   ``u_power.operand_value[6]$_DFF_P_/QN`` to ``u_power.rows_sum[22]$_DFF_P_/D``                          2/12/0
   collection                             1547       43       -52.8             -1360.9   ``g_lane[1].u_lane.sum[9]$_SDFF_PP1_/QN`` to ``u_collect.store_value[0][9]$_SDFF_PP1_/D``              3/6/11
   AXI4-Lite ports and rst_csr_n, input   287        18       -47.7             -364.4    ``csr_araddr[5]`` to ``u_regfile.read_data[5]$_SDFF_PN0_/D``                                           1/12/0
   stream ports, input                    230        15       -39.7             -375.6    ``snap_tvalid`` to ``snap_loaded[3]$_SDFF_PN0_/D``                                                     1/6/0
   sequencer                              391        0        7.9               0.0       ``neighbours[2]$_DFF_P_/QN`` to ``snap_read[1]$_SDFF_PN0_/D``                                          2/12/0
   SRAM ports (stages 0 to 2)             3232       0        21.2              0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``g_snap[3].u_sram.address[5]$_DFF_P_/D``                  2/11/0
   stream ports, output                   2          0        70.4              0.0       ``snap_tready$_SDFF_PN0_/QN`` to ``snap_tready``                                                       1/2/0
   MAC ports, input                       21         0        81.5              0.0       ``res_ready`` to ``u_result_gate.u_cell/ENA``                                                          0/3/1
   clock gate enables                     14         0        101.3             0.0       ``neighbours[2]$_DFF_P_/QN`` to ``_91018_/ENA``                                                        1/8/1
   operand select (stage 3)               725        0        130.6             0.0       ``u_operand.lane_pick[0][0]$_DFF_P_/QN`` to ``entry_stream[192]$_DFF_P_/D``                            2/5/0
   core reset and scan ports, input       22         0        132.3             0.0       ``scan_in[4]`` to ``u_regfile.read_data[14]$_SDFF_PN0_/SI``                                            1/7/0
   core reset and scan ports, output      16         0        199.2             0.0       ``g_lane[2].u_lane.stage4_stream[47]$_DFF_P_/QN`` to ``scan_out[14]``                                  0/2/1
   ingress                                233        0        202.2             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``snap_early_last$_SDFF_PN0_/D``                           2/9/0
   lane stage 4                           1028       0        210.7             0.0       ``entry_row[3]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage4_row[3]$_DFF_P_/D``                            1/4/0
   registers without an RTL name          4          0        218.7             0.0       ``u_power.issue_slot[0]$_SDFF_PP0_/QN`` to ``_91023_/D``                                               2/4/0
   MAC ports, output                      24         0        220.7             0.0       ``res_data[21]$_SDFFE_PN0P_/QN`` to ``res_data[21]``                                                   1/3/0
   result port                            105        0        271.8             0.0       ``core_rst_n$_DFF_P_/QN`` to ``decision_count[2]$_SDFF_PN0_/D``                                        1/4/0
   crossing clk_csr to clk                247        0        274.8             0.0       ``scan_lockup_latch/Q`` to ``g_lane[1].u_lane.sum[24]$_SDFF_PP1_/SI``                                  1/9/0
   register file                          290        0        510.1             0.0       ``core_rst_n$_DFF_P_/QN`` to ``u_regfile.errors[2]$_SDFF_PN0_/SI``                                     1/2/0
   AXI4-Lite ports and rst_csr_n, output  37         0        584.8             0.0       ``u_regfile.read_masked$_SDFF_PN0_/QN`` to ``csr_rdata[26]``                                           1/3/0
   reset registers                        1          0        651.6             0.0       ``u_regfile.errors[0]$_SDFF_PN0_/QN`` to ``core_rst_n$_DFF_P_/SI``                                     1/1/0
   scan lock-up latch                     1          0        725.0             0.0       ``u_regfile.read_data[9]$_SDFF_PN0_/QN`` to ``scan_lockup_latch/D``                                    1/1/0
   all                                    12346      1130     -78.9             -39649.9
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============

By unit, stage and port group, SS, before leakage recovery
----------------------------------------------------------

   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   unit or port group                     endpoints  failing  worst slack (ps)  TNS (ps)  worst path                                                                                             cells L/R/SL
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   lane stage 5                           1887       415      -71.7             -10524.4  ``g_lane[2].u_lane.stage4_stream[52]$_DFF_P_/QN`` to ``g_lane[2].u_lane.stage5_real[109]$_DFF_P_/D``   1/12/2
   lane stage 6                           212        35       -65.7             -1200.7   ``g_lane[1].u_lane.stage5_real[133]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage6_real[10]$_DFF_P_/D``     2/11/4
   lane stage 9                           257        121      -63.7             -4650.7   ``g_lane[0].u_lane.stage8_energy[2]$_DFF_P_/QN`` to ``g_lane[0].u_lane.sum[29]$_SDFF_PP1_/D``          3/3/16
   lane stage 8                           190        11       -63.6             -445.9    ``g_lane[0].u_lane.stage7_square[54]$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage8_energy[21]$_DFF_P_/D``  2/5/15
   lane stage 7                           614        54       -60.7             -1018.2   ``g_lane[2].u_lane.stage6_real[11]$_DFF_P_/QN`` to ``g_lane[2].u_lane.stage7_square[14]$_DFF_P_/D``    3/12/0
   power control                          729        98       -58.5             -2751.8   ``u_power.product_slot[0]$_DFF_P_/QN`` to ``u_power.search_code[2][0]$_DFF_P_/D``                      3/8/12
   collection                             1547       43       -52.1             -1331.6   ``g_lane[0].u_lane.sum[0]$_SDFF_PP1_/QN`` to ``u_collect.store_value[0][9]$_SDFF_PP1_/D``              3/3/16
   stream ports, input                    230        9        -15.0             -82.5     ``cand_tvalid`` to ``cand_loaded[2]$_SDFF_PN0_/D``                                                     2/3/0
   sequencer                              391        0        53.2              0.0       ``neighbours[2]$_DFF_P_/QN`` to ``snap_read[1]$_SDFF_PN0_/D``                                          2/10/2
   AXI4-Lite ports and rst_csr_n, input   287        0        63.0              0.0       ``csr_araddr[5]`` to ``u_regfile.read_data[5]$_SDFF_PN0_/D``                                           4/9/0
   MAC ports, input                       22         0        92.1              0.0       ``res_ready`` to ``u_result_gate.u_cell/ENA``                                                          1/2/1
   stream ports, output                   2          0        97.0              0.0       ``cand_tready$_SDFF_PN0_/QN`` to ``cand_tready``                                                       2/1/0
   SRAM ports (stages 0 to 2)             3232       0        107.7             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``g_snap[3].u_sram.address[5]$_DFF_P_/D``                  5/7/1
   clock gate enables                     14         0        143.5             0.0       ``neighbours[2]$_DFF_P_/QN`` to ``_91019_/ENA``                                                        1/7/2
   core reset and scan ports, input       21         0        150.5             0.0       ``scan_in[4]`` to ``u_regfile.read_data[14]$_SDFF_PN0_/SI``                                            3/5/0
   operand select (stage 3)               725        0        224.2             0.0       ``u_operand.station_pick[0]$_DFF_P_/QN`` to ``entry_row[32]$_DFF_P_/D``                                3/5/0
   core reset and scan ports, output      16         0        251.2             0.0       ``g_lane[2].u_lane.stage4_stream[47]$_DFF_P_/QN`` to ``scan_out[14]``                                  2/0/1
   MAC ports, output                      24         0        255.1             0.0       ``res_data[21]$_SDFFE_PN0P_/QN`` to ``res_data[21]``                                                   3/1/0
   registers without an RTL name          4          0        256.0             0.0       ``u_power.issue_slot[0]$_SDFF_PP0_/QN`` to ``_91023_/D``                                               3/3/0
   crossing clk_csr to clk                247        0        274.8             0.0       ``scan_lockup_latch/Q`` to ``g_lane[1].u_lane.sum[24]$_SDFF_PP1_/SI``                                  1/9/0
   lane stage 4                           1028       0        281.5             0.0       ``entry_row[3]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage4_row[3]$_DFF_P_/D``                            3/2/0
   ingress                                233        0        292.2             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``snap_early_last$_SDFF_PN0_/D``                           5/5/1
   result port                            105        0        304.1             0.0       ``core_rst_n$_DFF_P_/QN`` to ``res_data[6]$_SDFFE_PN0P_/D``                                            2/3/0
   register file                          290        0        539.5             0.0       ``core_rst_n$_DFF_P_/QN`` to ``u_regfile.errors[2]$_SDFF_PN0_/SI``                                     2/1/0
   AXI4-Lite ports and rst_csr_n, output  37         0        620.0             0.0       ``u_regfile.read_masked$_SDFF_PN0_/QN`` to ``csr_rdata[26]``                                           3/1/0
   reset registers                        1          0        651.6             0.0       ``u_regfile.errors[0]$_SDFF_PN0_/QN`` to ``core_rst_n$_DFF_P_/SI``                                     1/1/0
   scan lock-up latch                     1          0        725.0             0.0       ``u_regfile.read_data[9]$_SDFF_PN0_/QN`` to ``scan_lockup_latch/D``                                    1/1/0
   all                                    12346      786      -71.7             -22005.8
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============

What decides the RTL cuts: logic alone in LVT
---------------------------------------------

The rule for the grade is that a path whose logic alone does not fit about
637 ps at SS with LVT cells is cut in the RTL. We timed 1.2's synthesized
netlist (``1_synth.odb``, no wires, ideal clocks) with every data cell
swapped to its LVT twin. Five groups fail: lane stages 6, 8 and 9, power
control and collection. Lane stages 5 and 7 keep 166 and 194 ps, which
leaves room to move reduction levels into them. The routed 1.2 fails at SS
in lane stages 5 to 9, power control, collection and two port groups; stages
5 and 7 fail there only through their RVT cells and wires.

   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   unit or port group                     endpoints  failing  worst slack (ps)  TNS (ps)  worst path                                                                                             cells L/R/SL
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   lane stage 8                           95         14       -132.4            -890.0    ``g_lane[2].u_lane.stage7_square[48]$_DFF_P_/QN`` to ``g_lane[2].u_lane.stage8_energy[21]$_DFF_P_/D``  24/0/0
   lane stage 9                           129        101      -67.8             -3037.7   ``g_lane[2].u_lane.sum[0]$_SDFF_PP1_/QN`` to ``g_lane[2].u_lane.sum[19]$_SDFF_PP1_/D``                 25/0/0
   lane stage 6                           107        10       -48.7             -175.4    ``g_lane[0].u_lane.stage5_real[57]$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage6_real[12]$_DFF_P_/D``      22/0/0
   power control                          364        3        -39.7             -66.2     ``u_power.rows_sum[55]$_DFF_P_/QN`` to ``u_power.product[44]$_DFF_P_/D``                               22/0/0
   collection                             775        30       -30.1             -876.2    ``g_lane[1].u_lane.sum[0]$_SDFF_PP1_/QN`` to ``u_collect.store_value[0][20]$_SDFF_PP1_/D``             23/0/0
   lane stage 5                           931        0        166.1             0.0       ``g_lane[1].u_lane.stage4_stream[14]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage5_imag[12]$_DFF_P_/D``    18/0/0
   stream ports, input                    230        0        173.9             0.0       ``cand_tvalid`` to ``cand_loaded[1]$_SDFF_PN0_/D``                                                     5/0/0
   lane stage 7                           307        0        193.6             0.0       ``g_lane[0].u_lane.stage6_imag[11]$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage7_square[57]$_DFF_P_/D``    16/0/0
   stream ports, output                   2          0        199.8             0.0       ``cand_tready$_SDFF_PN0_/QN`` to ``cand_tready``                                                       2/0/0
   sequencer                              64         0        297.4             0.0       ``neighbours[0]$_DFF_P_/QN`` to ``snap_read[0]$_SDFF_PN0_/D``                                          17/0/0
   SRAM ports (stages 0 to 2)             2045       0        347.7             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``g_snap[2].u_sram.address[7]$_DFF_P_/D``                  11/0/0
   MAC ports, input                       22         0        368.6             0.0       ``res_ready`` to ``trig_ready$_SDFF_PN0_/D``                                                           4/0/0
   clock gate enables                     14         0        368.8             0.0       ``neighbours[0]$_DFF_P_/QN`` to ``_91018_/ENA``                                                        13/0/0
   MAC ports, output                      24         0        376.5             0.0       ``res_data[17]$_SDFFE_PN0P_/QN`` to ``res_data[17]``                                                   2/0/0
   core reset and scan ports, input       5          0        381.0             0.0       ``rst_n`` to ``power_clock_enable$_SDFF_PN1_/D``                                                       4/0/0
   crossing clk to clk_csr                33         0        426.1             0.0       ``result_interference[128]$_SDFFE_PP0P_/QN`` to ``u_regfile.read_data[0]$_SDFF_PN0_/D``                11/0/0
   ingress                                34         0        440.9             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``snap_missing_last$_SDFF_PN0_/D``                         9/0/0
   operand select (stage 3)               363        0        460.6             0.0       ``neighbours[0]$_DFF_P_/QN`` to ``u_operand.tag0[6]$_DFF_P_/D``                                        10/0/0
   result port                            52         0        476.4             0.0       ``decision_count[0]$_SDFF_PN0_/QN`` to ``decision_count[7]$_SDFF_PN0_/D``                              7/0/0
   registers without an RTL name          2          0        517.9             0.0       ``u_power.issue_slot[0]$_SDFF_PP0_/QN`` to ``_91023_/D``                                               8/0/0
   crossing clk_csr to clk                246        0        564.8             0.0       ``u_regfile.clear_toggle$_SDFFE_PN0P_/QN`` to ``u_regfile.errors[0]$_SDFF_PN0_/D``                     5/0/0
   lane stage 4                           515        0        581.9             0.0       ``core_rst_n$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage4_valid$_SDFF_PN0_/D``                            5/0/0
   AXI4-Lite ports and rst_csr_n, input   254        0        589.1             0.0       ``csr_awaddr[6]`` to ``limit[100]$_SDFFE_PN1P_/D``                                                     9/0/0
   AXI4-Lite ports and rst_csr_n, output  37         0        705.1             0.0       ``u_regfile.read_masked$_SDFF_PN0_/QN`` to ``csr_rdata[10]``                                           3/0/0
   all                                    6650       158      -132.4            -5045.5
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============

Port paths
----------

The port groups lose what plan finding S1 says. On the final database the
AXI4-Lite inputs miss by 47.7 ps (``csr_araddr[5]`` to
``u_regfile.read_data[5]``, 18 endpoints) and the stream inputs by 39.7 ps
(``snap_tvalid`` to ``snap_loaded[3]``, 15 endpoints). Before recovery the
AXI4-Lite inputs pass with 63.0 ps and the stream inputs miss by 15.0 ps, so
recovery's RVT cells took most of their margin. The MAC ports keep over 80 ps
and every output group over 70 ps. Port paths are closed by cells and
placement, never by a cycle that a port sees.

What was not done
-----------------

Only the setup tables at SS are printed by unit; the TT and FF tables pass
everywhere. The one-flavour swaps do not resize cells, so the logic-alone
table is a bound on what synthesis gave, not on what sizing can reach. The
synthesis of 1.2 was not driven by the clock period (the ABC script that the
flow uses takes no delay target), so its adders come out largely as ripple
chains, and the logic-alone figures move by tens of ps from one synthesis to
the next.
