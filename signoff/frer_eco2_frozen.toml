# Written by flow/eco_frozen.py from the final DEFs of release 1.1 and the ECO.
# The restart mark ECO changes key_fetch and the four key buffer readers, and evens out the core scan chains.

[frozen]
start = "build/eco/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the logic that the patched RTL dropped, adds its new logic and flops, and repairs timing; the cells below are those changes, by name"
except = [
  # removed: logic of release 1.1 that the patched RTL no longer uses (57)
  "eco_gate_1217",
  "eco_gate_1221",
  "eco_gate_1223",
  "eco_gate_1227",
  "eco_gate_1229",
  "eco_gate_1233",
  "eco_gate_1235",
  "eco_gate_1239",
  "eco_gate_1325",
  "eco_gate_1327",
  "eco_gate_1331",
  "eco_gate_1333",
  "eco_gate_1335",
  "eco_gate_1337",
  "eco_gate_1339",
  "eco_gate_1341",
  "eco_gate_1343",
  "eco_gate_1345",
  "eco_gate_1349",
  "eco_gate_1351",
  "eco_gate_1353",
  "eco_gate_1355",
  "eco_gate_1357",
  "eco_gate_1359",
  "eco_gate_1361",
  "eco_gate_1363",
  "eco_gate_1367",
  "eco_gate_1369",
  "eco_gate_1371",
  "eco_gate_1373",
  "eco_gate_1375",
  "eco_gate_1377",
  "eco_gate_1379",
  "eco_gate_1381",
  "eco_gate_1383",
  "eco_gate_1385",
  "eco_gate_1387",
  "eco_gate_1389",
  "eco_gate_1391",
  "eco_gate_1393",
  "eco_gate_22",
  "eco_gate_24",
  "eco_gate_26",
  "rebuffer14541",
  "rebuffer14542",
  "rebuffer14546",
  "rebuffer14547",
  "rebuffer14822",
  "rebuffer14872",
  "rebuffer14873",
  "rebuffer14874",
  "rebuffer14875",
  "rebuffer14876",
  "u_key_fetch.restart[0]$_DFF_PP1_",
  "u_key_fetch.restart[1]$_DFF_PP1_",
  "u_key_fetch.restart[2]$_DFF_PP1_",
  "u_key_fetch.restart[3]$_DFF_PP1_",
  # resized: cells that timing repair gave another size, which moved them (85)
  "_20292_",
  "_20333_",
  "_20339_",
  "_20493_",
  "_20494_",
  "_20524_",
  "_20561_",
  "_20921_",
  "_21012_",
  "_21034_",
  "_22668_",
  "_22684_",
  "_24068_",
  "_25413_",
  "_25449_",
  "fanout10746",
  "fanout10788",
  "fanout10867",
  "fanout11202",
  "fanout11219",
  "fanout12781",
  "fanout12782",
  "fanout12801",
  "fanout12815",
  "fanout12817",
  "fanout12846",
  "fanout12849",
  "fanout12865",
  "fanout12875",
  "fanout12878",
  "fanout12887",
  "fanout12921",
  "fanout12934",
  "fanout12937",
  "fanout13017",
  "rebuffer11293",
  "rebuffer11375",
  "rebuffer11552",
  "rebuffer14564",
  "rebuffer14609",
  "rebuffer14622",
  "rebuffer14628",
  "rebuffer14647",
  "rebuffer14664",
  "rebuffer14667",
  "rebuffer14694",
  "rebuffer15135",
  "rebuffer1523",
  "rebuffer1532",
  "rebuffer1537",
  "rebuffer2900",
  "rebuffer2903",
  "rebuffer5522",
  "rebuffer5525",
  "rebuffer5537",
  "rebuffer5539",
  "rebuffer5545",
  "rebuffer5549",
  "rebuffer5551",
  "rebuffer5552",
  "rebuffer5563",
  "rebuffer5571",
  "rebuffer5580",
  "rebuffer5582",
  "rebuffer5629",
  "rebuffer5658",
  "rebuffer5673",
  "rebuffer5691",
  "rebuffer5698",
  "rebuffer5707",
  "rebuffer5714",
  "rebuffer5724",
  "rebuffer5726",
  "rebuffer5732",
  "rebuffer6686",
  "rebuffer6740",
  "rebuffer6858",
  "rebuffer7449",
  "rebuffer7589",
  "rebuffer7592",
  "rebuffer7693",
  "rebuffer7858",
  "rebuffer7862",
  "rebuffer8381",
  "u_dsc_queue.stored[3]$_DFF_PP0_",
  # moved: cells that timing repair moved to shorten a late path, or that the legalizer shifted (33)
  "_19836_",
  "_19859_",
  "_20012_",
  "_20089_",
  "_20405_",
  "_20700_",
  "_20794_",
  "_22366_",
  "_22367_",
  "_22644_",
  "_22695_",
  "_22845_",
  "_22852_",
  "_22898_",
  "_23018_",
  "_23028_",
  "_24775_",
  "_25041_",
  "_25356_",
  "_25357_",
  "_26865_",
  "_35236_",
  "_36428_",
  "_38295_",
  "rebuffer1549",
  "rebuffer2750",
  "rebuffer3591",
  "rebuffer5605",
  "rebuffer6648",
  "rebuffer7893",
  "u_cfg.words[10][14]$_DFFE_PP_",
  "u_ident.recover[53]$_DFFE_PP0P_",
  "u_rmw.result_count[56]$_DFFE_PP_",
  # added flops: registers that the patched RTL adds, each a new sink of its clock tree (60)
  "u_kbuf_reader0.armed$_DFFE_PP1P_",
  "u_kbuf_reader0.armed_up$_DFFE_PP0P_",
  "u_kbuf_reader0.mark_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader0.mark_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader0.mark_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader0.mark_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader0.mark_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader0.mark_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader0.marked_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader0.marked_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader0.marked_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader0.marked_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader0.marked_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader0.marked_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader0.pending$_DFFE_PP0P_",
  "u_kbuf_reader1.armed$_DFFE_PP1P_",
  "u_kbuf_reader1.armed_up$_DFFE_PP0P_",
  "u_kbuf_reader1.mark_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader1.mark_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader1.mark_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader1.mark_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader1.mark_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader1.mark_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader1.marked_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader1.marked_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader1.marked_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader1.marked_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader1.marked_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader1.marked_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader1.pending$_DFFE_PP0P_",
  "u_kbuf_reader2.armed$_DFFE_PP1P_",
  "u_kbuf_reader2.armed_up$_DFFE_PP0P_",
  "u_kbuf_reader2.mark_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader2.mark_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader2.mark_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader2.mark_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader2.mark_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader2.mark_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader2.marked_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader2.marked_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader2.marked_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader2.marked_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader2.marked_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader2.marked_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader2.pending$_DFFE_PP0P_",
  "u_kbuf_reader3.armed$_DFFE_PP1P_",
  "u_kbuf_reader3.armed_up$_DFFE_PP0P_",
  "u_kbuf_reader3.mark_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader3.mark_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader3.mark_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader3.mark_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader3.mark_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader3.mark_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader3.marked_gray[0]$_DFFE_PP0P_",
  "u_kbuf_reader3.marked_gray[1]$_DFFE_PP0P_",
  "u_kbuf_reader3.marked_gray[2]$_DFFE_PP0P_",
  "u_kbuf_reader3.marked_gray[3]$_DFFE_PP0P_",
  "u_kbuf_reader3.marked_gray[4]$_DFFE_PP0P_",
  "u_kbuf_reader3.marked_gray[5]$_DFFE_PP0P_",
  "u_kbuf_reader3.pending$_DFFE_PP0P_",
  # added clock buffers: leaf buffers for new flops with no clock leaf with room within reach (8)
  "clkbuf_leaf_1000_core_clk",
  "clkbuf_leaf_1001_core_clk",
  "clkbuf_leaf_1002_core_clk",
  "clkbuf_leaf_1003_core_clk",
  "clkbuf_leaf_1004_core_clk",
  "clkbuf_leaf_1005_core_clk",
  "clkbuf_leaf_1006_core_clk",
  "clkbuf_leaf_1007_core_clk",
]
