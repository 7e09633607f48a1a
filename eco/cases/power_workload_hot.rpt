dbr power, testbench run workload

netlist          dbr.v
activity         workload.vcd, 181270 pins annotated, 89 not
typical corner   1.20 V 25 C, dbr_typ.spef
slow corner      1.08 V 125 C, dbr_slow.spef
SRAM, typical    RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib, characterized at this corner
SRAM, slow       RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib, characterized at this corner

Power by group, mW

group             internal switching   leakage     total   share  slow total
clock tree           8.495     8.910     0.001    17.406   23.3%      11.232
registers           23.548     1.859     0.005    25.412   43.0%      21.558
combinational        5.469     9.703     0.006    15.178   25.7%      12.281
SRAMs                4.708     0.000     0.001     4.709    8.0%       3.837
total               40.419    18.665     0.013    59.097  100.0%      48.908

Power by lane at the typical corner, mW

part              cells clock tree registers combinational     SRAMs     total  slow total
g_lane[0]         11805      0.166     5.883         3.686     1.345    11.079       9.209
g_lane[1]         11678      0.146     5.531         3.558     1.068    10.303       8.543
g_lane[2]         11542      0.145     5.763         3.730     1.203    10.841       9.007
g_lane[3]         11638      0.179     5.779         3.746     1.093    10.797       8.967
shared             6896     13.162     2.457         0.457     0.000    16.076      13.182
total             53559     13.798    25.412        15.178     4.709    59.097      48.908

Cells without a lane in their names count to a lane when they lie in the
fan-in of that lane alone, and to the shared logic otherwise.
