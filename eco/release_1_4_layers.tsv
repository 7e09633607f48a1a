# Written by make mo2-fingerprints from run 28's build of e386fd4 (make signoff on a fresh clone, whose release 1.3 start matched release_1_3_layers.tsv)
# 6_fill.gds, top cell dbr, database unit 0.001 um
layer	gds	datatypes	shapes	hash
Activ	1	0,22	1663425	4aa550382bef9bd7ecee5310b515321c
GatPoly	5	0,22	1205549	99d1d50e783546910dedb40ad3e6bc65
Cont	6	0	5486630	80ed12a164f66eaf42a6f57507e860ff
Metal1	8	0,2,22,25,29	3761176	b58495d93bc22b0dfd46ed857fd4a78b
Metal2	10	0,2,22,25,29	2921849	926fef4141b84a5e4160f0731958d91c
pSD	14	0	485964	14a029768ee32289c972692d3ca9dbb9
DigiBnd	16	0	92184	12930f832add6eee563eb444ab4c8c44
Via1	19	0	942968	abf06863f5e11435b9d61eeb05de7604
SRAM	25	0	78336	8f9728a0dd438f35493ebaccb6b689d3
Via2	29	0	550848	62c4a9c4aef2efb5ac4d792be287faa5
Metal3	30	0,2,22,25,29	1389585	c9cd09d7ffd87e3fb4f8d55ec9f68370
NWell	31	0	309099	f2c2fbb754b672c2bb5ea26088b45886
Via3	49	0	240415	93824bd6dc8a943b67f6347199eb8644
Metal4	50	0,2,22,25	179018	42bfb63a65c352c4fe9d971db7ba2c37
TEXT	63	0	806458	6329c6907801014a1589a1e6787088ee
Via4	66	0	90923	763d8f4fb0e1a121a4f9e95b6f027cd6
Metal5	67	0,22	149441	0f638ed827934a683a9ddbe8684a54ca
Recog	99	31	250	6196cfe1b77e9bc742e464b1be8ecff7
TopVia1	125	0	26180	daee8df693edac64bb0a22bf62c5f959
TopMetal1	126	0,2,22,25	26470	94bfeb64c893e6ae413439a932940fb7
prBoundary	189	4	150004	77ab8bb742b6c040a149ee65733df7d0
