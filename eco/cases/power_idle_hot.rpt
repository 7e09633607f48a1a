dbr power, testbench run idle

netlist          dbr.v
activity         idle.vcd, 181270 pins annotated, 89 not
typical corner   1.20 V 25 C, dbr_typ.spef
slow corner      1.08 V 125 C, dbr_slow.spef
SRAM, typical    RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib, characterized at this corner
SRAM, slow       RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib, characterized at this corner

Power by group, mW

group             internal switching   leakage     total   share  slow total
clock tree           1.187     1.294     0.001     2.482   45.3%       2.042
registers            2.242     0.119     0.005     2.367   43.2%       2.009
combinational        0.138     0.484     0.006     0.628   11.5%       0.557
SRAMs                0.001     0.000     0.001     0.002    0.0%       0.006
total                4.702     1.897     0.013     6.612  100.0%       4.614

Power by lane at the typical corner, mW

part              cells clock tree registers combinational     SRAMs     total  slow total
g_lane[0]         11805      0.034     0.374         0.129     0.000     0.537       0.463
g_lane[1]         11678      0.034     0.329         0.103     0.000     0.465       0.403
g_lane[2]         11542      0.034     0.320         0.147     0.000     0.501       0.435
g_lane[3]         11638      0.054     0.334         0.130     0.000     0.518       0.449
shared             6896      2.328     1.009         0.120     0.000     3.456       2.864
total             53559      2.482     2.367         0.628     0.002     5.478       4.614

Cells without a lane in their names count to a lane when they lie in the
fan-in of that lane alone, and to the shared logic otherwise.
