Release 1.4, test vectors: written by model/gen_cases.py on the patched copy

Outputs do not change. Every STATUS read made before the case's first
clearing write with a lane active now expects NO_LANE (bit 21), and the
idle, half, workload and stow cases, which never clear, expect it in every
STATUS read. The clearing writes that write every bit (clear_status with
STATUS_MASK) now write bit 21 as well. The random case's automatic masks
follow the model.

diff -ruN a/tests/cases/bounds/cfg.hex b/tests/cases/bounds/cfg.hex
--- a/tests/cases/bounds/cfg.hex
+++ b/tests/cases/bounds/cfg.hex
@@ -49,9 +49,9 @@
 0660015600fa00000000000000000000
 06800157ffffffff0000000000000000
 06a0015800ffffff0000000000000000
-078a020100000000000900ffffffffff
+078a020100000000002900ffffffffff
 07aa0101000000080000000000000000
-07ca020100000000000900f7ffffffff
+07ca020100000000002900f7ffffffff
 07ea0101fff000010000000000000000
 080a020100000000000900f6ffffffff
 082a0101000000020000000000000000
diff -ruN a/tests/cases/delay/cfg.hex b/tests/cases/delay/cfg.hex
--- a/tests/cases/delay/cfg.hex
+++ b/tests/cases/delay/cfg.hex
@@ -17,8 +17,8 @@
 01f0015a00008c010000000000000000
 02100102000002900000000000000000
 02300104000000010000000000000000
-06c002010000000000090800ffffffff
-06e00101001fffff0000000000000000
+06c002010000000000290800ffffffff
+06e00101003fffff0000000000000000
 07000121009620000000000000000000
 072001410002b0000000000000000000
 07400150000000000000000000000000
@@ -26,7 +26,7 @@
 07800102000008000000000000000000
 07a00104000000010000000000000000
 083002010000000000015800ffffffff
-08500101001fffff0000000000000000
+08500101003fffff0000000000000000
 087002010000000000000800ffffffff
 0890012300ffc0000000000000000000
 08b00133000040000000000000000000
diff -ruN a/tests/cases/half/cfg.hex b/tests/cases/half/cfg.hex
--- a/tests/cases/half/cfg.hex
+++ b/tests/cases/half/cfg.hex
@@ -81,8 +81,8 @@
 0a60010200000ce40000000000000000
 0a800104000000010000000000000000
 0aa002070000000000000003ffffffff
-0ac002010000000000090000ffffffff
+0ac002010000000000290000ffffffff
 0b2802050000000000000b00ffffff80
 0b4802060000000000000000ffffffff
-0d1402010000000000090000ffffffff
+0d1402010000000000290000ffffffff
 0d3402070000000000000003ffffffff
diff -ruN a/tests/cases/idle/cfg.hex b/tests/cases/idle/cfg.hex
--- a/tests/cases/idle/cfg.hex
+++ b/tests/cases/idle/cfg.hex
@@ -81,8 +81,8 @@
 0a60010200000ce40000000000000000
 0a800104000000010000000000000000
 0aa002070000000000000000ffffffff
-0ac002010000000000090000ffffffff
+0ac002010000000000290000ffffffff
 0b2802050000000000000b00ffffff80
 0b4802060000000000000000ffffffff
-0d1402010000000000090000ffffffff
+0d1402010000000000290000ffffffff
 0d3402070000000000000000ffffffff
diff -ruN a/tests/cases/phase/cfg.hex b/tests/cases/phase/cfg.hex
--- a/tests/cases/phase/cfg.hex
+++ b/tests/cases/phase/cfg.hex
@@ -30,12 +30,12 @@
 0390015a0000ff000000000000000000
 03b00102000004300000000000000000
 03d00104000000010000000000000000
-086002010000000000090000ffffffff
-08800101001fffff0000000000000000
+086002010000000000290000ffffffff
+08800101003fffff0000000000000000
 090002010000000000000002ffffffff
-09200101001fffff0000000000000000
+09200101003fffff0000000000000000
 0a0002010000000000000040ffffffff
-0a200101001fffff0000000000000000
+0a200101003fffff0000000000000000
 0b0002010000000000000007ffffffff
-0b200101001fffff0000000000000000
+0b200101003fffff0000000000000000
 0b4002010000000000000000ffffffff
diff -ruN a/tests/cases/random/cfg.hex b/tests/cases/random/cfg.hex
--- a/tests/cases/random/cfg.hex
+++ b/tests/cases/random/cfg.hex
@@ -45,7 +45,7 @@
 0570015a000034000000000000000000
 05900102000006100000000000000000
 05b00104000000010000000000000000
-064002010000000000090000ffffffff
+064002010000000000290000ffffffff
 066001407a5447a00000000000000000
 068001410086d9580000000000000000
 06a00142ad24e3090000000000000000
@@ -61,7 +61,7 @@
 07e002070000000000000007ffffffff
 08000102000009230000000000000000
 08200104000000010000000000000000
-095302010000000000090000ffffffff
+095302010000000000290000ffffffff
 0973012a000058010000000000000000
 09930130afbb28b80000000000000000
 09b3013100fe11640000000000000000
@@ -73,7 +73,7 @@
 0a7302070000000000000007ffffffff
 0a93010200000b3b0000000000000000
 0ab30104000000010000000000000000
-0b6b02010000000000093227ffffffff
+0b6b02010000000000293227ffffffff
 0b8b0150d11f5cd40000000000000000
 0bab0151001564e00000000000000000
 0bcb01522c4d42450000000000000000
@@ -95,7 +95,7 @@
 0dcb02070000000000000003ffffffff
 0deb010200000e6b0000000000000000
 0e0b0104000000010000000000000000
-0e9b02010000000000093237ffffffff
+0e9b02010000000000293237ffffffff
 0ebb013069ce38680000000000000000
 0edb013100e5f2060000000000000000
 0efb0132aac7fd8a0000000000000000
@@ -115,4 +115,4 @@
 10bb012a0000bb010000000000000000
 10db014a0000f9010000000000000000
 10fb0207000000000000000bffffffff
-111b02010000000000093237fffffeff
+111b02010000000000293237fffffeff
diff -ruN a/tests/cases/saturation/cfg.hex b/tests/cases/saturation/cfg.hex
--- a/tests/cases/saturation/cfg.hex
+++ b/tests/cases/saturation/cfg.hex
@@ -7,24 +7,24 @@
 00b0014a0000ff010000000000000000
 00d00151000020000000000000000000
 00f0015a000007010000000000000000
-011002010000000000080000ffffffff
+011002010000000000280000ffffffff
 01300102000001b00000000000000000
 01500104000000010000000000000000
-05d80101001fffff0000000000000000
+05d80101003fffff0000000000000000
 063202010000000000100000ffffffff
-06640101001fffff0000000000000000
+06640101003fffff0000000000000000
 06be02010000000000100000ffffffff
-06f00101001fffff0000000000000000
+06f00101003fffff0000000000000000
 074a02010000000000100000ffffffff
-077c0101001fffff0000000000000000
+077c0101003fffff0000000000000000
 07d602010000000000000000ffffffff
-08080101001fffff0000000000000000
+08080101003fffff0000000000000000
 086202010000000000000000ffffffff
 08ee0201000000000010000000100000
-090e0101001fffff0000000000000000
+090e0101003fffff0000000000000000
 092e0201000000000000000fffffffff
-096a0101001fffff0000000000000000
+096a0101003fffff0000000000000000
 09e20201000000000000000000100000
 0a5a0201000000000010000000100000
-0a7a0101001fffff0000000000000000
+0a7a0101003fffff0000000000000000
 0adc0201000000000000000000100000
diff -ruN a/tests/cases/stow/cfg.hex b/tests/cases/stow/cfg.hex
--- a/tests/cases/stow/cfg.hex
+++ b/tests/cases/stow/cfg.hex
@@ -48,4 +48,4 @@
 0a0c010200000a8c0000000000000000
 0a2c0104000000010000000000000000
 0abc0207000000000000000fffffffff
-0ebc02010000000000090000ffffffff
+0ebc02010000000000290000ffffffff
diff -ruN a/tests/cases/swaps/cfg.hex b/tests/cases/swaps/cfg.hex
--- a/tests/cases/swaps/cfg.hex
+++ b/tests/cases/swaps/cfg.hex
@@ -11,7 +11,7 @@
 0130013a000078010000000000000000
 01500102000001d00000000000000000
 01700104000000010000000000000000
-020002010000000000090000ffffffff
+020002010000000000290000ffffffff
 02200102000000050000000000000000
 02400103000001000000000000000000
 02600104000000010000000000000000
@@ -22,14 +22,14 @@
 030002040000000000000001ffffffff
 032002020000000000000064ffffffff
 034002030000000000000000ffffffff
-0360020100000000000b0000ffffffff
+0360020100000000002b0000ffffffff
 03800101000200000000000000000000
-03a002010000000000090000ffffffff
+03a002010000000000290000ffffffff
 03c00104000000070000000000000000
 03e002040000000000000000ffffffff
 04000104000000010000000000000000
 042002040000000000000000ffffffff
-0440020100000000000b0000ffffffff
+0440020100000000002b0000ffffffff
 04600101000200000000000000000000
 04800125ccccccd00000000000000000
 04a00126008ccccc0000000000000000
@@ -38,8 +38,8 @@
 05000104000000010000000000000000
 05200102000006e50000000000000000
 054002040000000000000001ffffffff
-06c802010000000000090000ffffffff
-06e80101001fffff0000000000000000
+06c802010000000000290000ffffffff
+06e80101003fffff0000000000000000
 070802010000000000000000ffffffff
 0728013a000028010000000000000000
 07480102000008fc0000000000000000
diff -ruN a/tests/cases/workload/cfg.hex b/tests/cases/workload/cfg.hex
--- a/tests/cases/workload/cfg.hex
+++ b/tests/cases/workload/cfg.hex
@@ -81,8 +81,8 @@
 0a60010200000ce40000000000000000
 0a800104000000010000000000000000
 0aa00207000000000000000fffffffff
-0ac002010000000000090000ffffffff
+0ac002010000000000290000ffffffff
 0b2802050000000000000b00ffffff80
 0b4802060000000000000000ffffffff
-0d1402010000000000090000ffffffff
+0d1402010000000000290000ffffffff
 0d340207000000000000000fffffffff
