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

   # one corner and mode a session; GRADE_SCAN_FREE=1 times shift with scan_en free,
   # since with scan_en held at 1 this session leaves the SI pins untimed
   GRADE_DATABASE=<clean run 1.2>/base/6_final.odb GRADE_CORNER=SS GRADE_MODE=func \
   GRADE_SDC=constraints/func_1250.sdc GRADE_SLACK_MAX=1e9 GRADE_OUT=r12_6_final_SS_func.tsv \
   CHECK_PARASITICS=<clean run 1.2>/signoff/cloister_srp/parasitics \
     openroad -exit scripts/grade_paths.tcl
   python3 scripts/grade_table.py --rst r12_6_final_SS_func.tsv
   # what-ifs: GRADE_FLAVOUR=L swaps every data cell to LVT (clock cells keep theirs),
   # GRADE_NO_WIRE=1 drops the wires; on 1_synth.odb together they give logic alone in LVT

Summary
-------

=========================  ======  =====  ===========  ==========  =========  =========  ==========
database                   corner  mode   setup WNS    setup TNS   failing    hold WNS   hold fail
=========================  ======  =====  ===========  ==========  =========  =========  ==========
final                      SS      func   -82.2        -25,767.9   899        +34.5      0
final                      TT      func   +94.3        0           0          +18.7      0
final                      FF      func   +163.9       0           0          -0.3       1
before recovery            SS      func   -62.9        -12,290.5   572        +34.5      0
before recovery            TT      func   +107.0       0           0          +18.7      0
before recovery            FF      func   +169.8       0           0          -0.3       1
final                      SS      shift  +1,510.9     0           0          +34.5      0
final                      TT      shift  +1,695.6     0           0          +18.7      0
final                      FF      shift  +1,760.9     0           0          -0.3       1
before recovery            SS      shift  +1,575.8     0           0          +34.5      0
before recovery            TT      shift  +1,695.6     0           0          +18.7      0
before recovery            FF      shift  +1,760.9     0           0          -0.3       1
=========================  ======  =====  ===========  ==========  =========  =========  ==========

Only SS setup in ``func`` fails. Hold does not depend on the period. The one
hold miss at FF, -0.3 ps from ``g_snap[0].u_sram.write_data[59]`` into the
macro's ``wd_in[59]``, is this session's figure for a path that sign-off passed
in 1.2 at +8.4 ps at FF, so the two timers differ by about 9 ps there. We have
not found why. Shift was timed with ``scan_en`` free, as the flow's shift hold
repair times it.

By unit, stage and port group, SS, final database
-------------------------------------------------

   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   unit or port group                     endpoints  failing  worst slack (ps)  TNS (ps)  worst path                                                                                             cells L/R/SL
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   lane stage 5                           1887       504      -82.2             -14147.4  ``g_lane[0].u_lane.stage4_stream[6]$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage5_imag[12]$_DFF_P_/D``     2/15/0
   lane stage 7                           614        61       -68.0             -1451.9   ``g_lane[2].u_lane.stage6_real[11]$_DFF_P_/QN`` to ``g_lane[2].u_lane.stage7_square[11]$_DFF_P_/D``    2/12/0
   lane stage 9                           257        120      -64.2             -4064.9   ``g_lane[3].u_lane.sum[1]$_SDFF_PP1_/QN`` to ``g_lane[3].u_lane.sum[20]$_SDFF_PP1_/D``                 5/11/7
   power control                          729        144      -63.5             -4389.9   ``u_power.operand_value[6]$_DFF_P_/QN`` to ``u_power.rows_sum[17]$_DFF_P_/D``                          2/12/0
   lane stage 6                           212        34       -62.1             -1079.6   ``g_lane[1].u_lane.stage5_real[91]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage6_real[10]$_DFF_P_/D``      2/11/7
   lane stage 8                           190        14       -61.7             -489.0    ``g_lane[0].u_lane.stage7_square[50]$_DFF_P_/QN`` to ``g_lane[0].u_lane.stage8_energy[22]$_DFF_P_/D``  2/6/14
   stream ports, input                    229        10       -17.8             -99.4     ``snap_tvalid`` to ``snap_loaded[3]$_SDFF_PN0_/D``                                                     1/6/0
   AXI4-Lite ports and rst_csr_n, input   287        2        -9.1              -13.9     ``csr_araddr[5]`` to ``u_regfile.read_data[5]$_SDFF_PN0_/D``                                           1/12/0
   collection                             1547       10       -6.4              -31.9     ``g_lane[1].u_lane.sum[9]$_SDFF_PP1_/QN`` to ``u_collect.store_value[0][9]$_SDFF_PP1_/D``              3/6/11
   sequencer                              392        0        12.9              0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``sram_clock_enable$_SDFF_PN1_/D``                         2/13/0
   SRAM ports (stages 0 to 2)             3232       0        33.5              0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``g_snap[3].u_sram.address[5]$_DFF_P_/D``                  2/11/0
   stream ports, output                   2          0        89.1              0.0       ``snap_tready$_SDFF_PN0_/QN`` to ``snap_tready``                                                       1/2/0
   core reset and scan ports, input       22         0        147.4             0.0       ``scan_in[4]`` to ``u_regfile.read_data[14]$_SDFF_PN0_/SI``                                            1/7/0
   operand select (stage 3)               725        0        149.5             0.0       ``u_operand.lane_pick[0][0]$_DFF_P_/QN`` to ``entry_stream[192]$_DFF_P_/D``                            2/5/0
   clock gate enables                     14         0        199.3             0.0       ``issue_station[0]$_DFFE_PP_/QN`` to ``_91018_/ENA``                                                   1/9/1
   core reset and scan ports, output      16         0        201.8             0.0       ``g_lane[2].u_lane.stage4_stream[47]$_DFF_P_/QN`` to ``scan_out[14]``                                  0/2/1
   ingress                                233        0        207.6             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``snap_early_last$_SDFF_PN0_/D``                           2/9/0
   MAC ports, output                      24         0        216.2             0.0       ``res_data[21]$_SDFFE_PN0P_/QN`` to ``res_data[21]``                                                   1/3/0
   registers without an RTL name          4          0        225.0             0.0       ``u_power.issue_slot[0]$_SDFF_PP0_/QN`` to ``_91023_/D``                                               2/4/0
   lane stage 4                           1028       0        233.0             0.0       ``entry_row[3]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage4_row[3]$_DFF_P_/D``                            1/4/0
   MAC ports, input                       21         0        239.1             0.0       ``res_ready`` to ``busy$_SDFF_PN0_/D``                                                                 1/5/0
   result port                            105        0        316.7             0.0       ``result_send$_DFF_P_/QN`` to ``res_data[16]$_SDFFE_PN0P_/D``                                          2/5/0
   crossing clk_csr to clk                247        0        375.8             0.0       ``scan_lockup_latch/Q`` to ``g_lane[1].u_lane.sum[24]$_SDFF_PP1_/SI``                                  1/9/0
   register file                          290        0        508.9             0.0       ``core_rst_n$_DFF_P_/QN`` to ``u_regfile.errors[2]$_SDFF_PN0_/SI``                                     1/2/0
   AXI4-Lite ports and rst_csr_n, output  37         0        591.5             0.0       ``u_regfile.read_masked$_SDFF_PN0_/QN`` to ``csr_rdata[26]``                                           1/3/0
   reset registers                        1          0        652.7             0.0       ``u_regfile.errors[0]$_SDFF_PN0_/QN`` to ``core_rst_n$_DFF_P_/SI``                                     1/1/0
   scan lock-up latch                     1          0        700.1             0.0       ``u_regfile.read_data[9]$_SDFF_PN0_/QN`` to ``scan_lockup_latch/D``                                    1/1/0
   all                                    12346      899      -82.2             -25767.9
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============

By unit, stage and port group, SS, before leakage recovery
----------------------------------------------------------

   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   unit or port group                     endpoints  failing  worst slack (ps)  TNS (ps)  worst path                                                                                             cells L/R/SL
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============
   lane stage 5                           1887       307      -62.9             -5775.9   ``g_lane[2].u_lane.stage4_stream[52]$_DFF_P_/QN`` to ``g_lane[2].u_lane.stage5_real[109]$_DFF_P_/D``   1/12/2
   power control                          729        83       -52.0             -2032.4   ``u_power.product_slot[0]$_DFF_P_/QN`` to ``u_power.search_code[2][0]$_DFF_P_/D``                      3/8/12
   lane stage 7                           614        23       -50.6             -324.0    ``g_lane[2].u_lane.stage6_real[11]$_DFF_P_/QN`` to ``g_lane[2].u_lane.stage7_square[14]$_DFF_P_/D``    3/12/0
   lane stage 6                           212        26       -49.7             -649.0    ``g_lane[1].u_lane.stage5_real[133]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage6_real[10]$_DFF_P_/D``     2/11/4
   lane stage 9                           257        114      -45.5             -3222.1   ``g_lane[2].u_lane.sum[1]$_SDFF_PP1_/QN`` to ``g_lane[2].u_lane.sum[3]$_SDFF_PP1_/D``                  3/5/15
   lane stage 8                           190        11       -38.2             -265.0    ``g_lane[1].u_lane.stage7_square[29]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage8_energy[21]$_DFF_P_/D``  5/1/16
   collection                             1547       8        -5.2              -22.1     ``g_lane[1].u_lane.sum[2]$_SDFF_PP1_/QN`` to ``u_collect.store_value[0][9]$_SDFF_PP1_/D``              3/4/15
   stream ports, input                    230        0        7.6               0.0       ``snap_tvalid`` to ``u_snap_ingress.pending[2]$_SDFF_PN0_/D``                                          2/5/0
   sequencer                              391        0        90.0              0.0       ``neighbours[2]$_DFF_P_/QN`` to ``snap_read[1]$_SDFF_PN0_/D``                                          2/10/2
   AXI4-Lite ports and rst_csr_n, input   287        0        101.6             0.0       ``csr_araddr[5]`` to ``u_regfile.read_data[5]$_SDFF_PN0_/D``                                           4/9/0
   stream ports, output                   2          0        117.4             0.0       ``cand_tready$_SDFF_PN0_/QN`` to ``cand_tready``                                                       2/1/0
   SRAM ports (stages 0 to 2)             3232       0        120.0             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``g_snap[3].u_sram.address[5]$_DFF_P_/D``                  5/7/1
   core reset and scan ports, input       21         0        165.6             0.0       ``scan_in[4]`` to ``u_regfile.read_data[14]$_SDFF_PN0_/SI``                                            3/5/0
   operand select (stage 3)               725        0        245.0             0.0       ``u_operand.station_pick[0]$_DFF_P_/QN`` to ``entry_row[32]$_DFF_P_/D``                                3/5/0
   clock gate enables                     14         0        247.5             0.0       ``issue_station[1]$_DFFE_PP_/QN`` to ``_91019_/ENA``                                                   1/8/2
   MAC ports, output                      24         0        250.5             0.0       ``res_data[21]$_SDFFE_PN0P_/QN`` to ``res_data[21]``                                                   3/1/0
   MAC ports, input                       22         0        250.8             0.0       ``res_ready`` to ``busy$_SDFF_PN0_/D``                                                                 2/4/0
   core reset and scan ports, output      16         0        253.7             0.0       ``g_lane[2].u_lane.stage4_stream[47]$_DFF_P_/QN`` to ``scan_out[14]``                                  2/0/1
   registers without an RTL name          4          0        262.3             0.0       ``u_power.issue_slot[0]$_SDFF_PP0_/QN`` to ``_91023_/D``                                               3/3/0
   ingress                                233        0        297.6             0.0       ``u_snap_ingress.beat_first$_DFF_P_/QN`` to ``snap_early_last$_SDFF_PN0_/D``                           5/5/1
   lane stage 4                           1028       0        303.8             0.0       ``entry_row[3]$_DFF_P_/QN`` to ``g_lane[1].u_lane.stage4_row[3]$_DFF_P_/D``                            3/2/0
   result port                            105        0        347.0             0.0       ``result_send$_DFF_P_/QN`` to ``res_data[16]$_SDFFE_PN0P_/D``                                          3/4/0
   crossing clk_csr to clk                247        0        375.8             0.0       ``scan_lockup_latch/Q`` to ``g_lane[1].u_lane.sum[24]$_SDFF_PP1_/SI``                                  1/9/0
   register file                          290        0        539.9             0.0       ``core_rst_n$_DFF_P_/QN`` to ``u_regfile.errors[2]$_SDFF_PN0_/SI``                                     2/1/0
   AXI4-Lite ports and rst_csr_n, output  37         0        626.8             0.0       ``u_regfile.read_masked$_SDFF_PN0_/QN`` to ``csr_rdata[26]``                                           3/1/0
   reset registers                        1          0        652.7             0.0       ``u_regfile.errors[0]$_SDFF_PN0_/QN`` to ``core_rst_n$_DFF_P_/SI``                                     1/1/0
   scan lock-up latch                     1          0        700.1             0.0       ``u_regfile.read_data[9]$_SDFF_PN0_/QN`` to ``scan_lockup_latch/D``                                    1/1/0
   all                                    12346      572      -62.9             -12290.5
   =====================================  =========  =======  ================  ========  =====================================================================================================  ============

What decides the RTL cuts: logic alone in LVT
---------------------------------------------

The rule for the grade is that a path whose logic alone does not fit about
637 ps at SS with LVT cells is cut in the RTL. We timed 1.2's synthesized
netlist (``1_synth.odb``, no wires, ideal clocks) with every data cell
swapped to its LVT twin. Five groups fail: lane stages 6, 8 and 9, power
control and collection. Lane stages 5 and 7 keep 166 and 194 ps, which
leaves room to move reduction levels into them. The routed 1.2 fails at SS
in the same groups, and also at two port groups.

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
stream inputs miss by 17.8 ps (``snap_tvalid`` to ``snap_loaded[3]``) and the
AXI4-Lite inputs by 9.1 ps (``csr_araddr[5]`` to ``u_regfile.read_data[5]``).
Before recovery both pass (+7.6 and +101.6 ps), so recovery took their
margin with RVT cells. The MAC ports keep over 200 ps. Port paths are closed
by cells and placement, never by a cycle that a port sees.

What was not done
-----------------

Only the setup tables are printed by unit. The what-if of the routed
database with every data cell in LVT (same wires) fails by up to 220.6 ps in
lane stage 8, because 1.2 used SLVT on those paths, so it is not a bound on
the routed design. The one-flavour swaps do not resize cells. The TT and FF
tables pass everywhere and are not printed.
