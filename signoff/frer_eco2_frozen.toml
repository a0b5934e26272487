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
  # resized: cells that timing repair gave another size, which moved them (3)
  "_24527_",
  "_25413_",
  "rebuffer14609",
  # moved: cells that timing repair moved to shorten a late path, or that the legalizer shifted (0)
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
]
