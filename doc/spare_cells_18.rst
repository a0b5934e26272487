.. Written by flow/spare_list.py from the final layout of release 1.8.

.. list-table::
   :header-rows: 1

   * - cluster
     - centre (um)
     - gates
     - flops
     - tie cells
   * - c0r01
     - 89, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c0r02
     - 89, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c0r03
     - 89, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c0r04
     - 89, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c0r05
     - 89, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c0r06
     - 89, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c0r08
     - 89, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r00
     - 233, 95
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r01
     - 233, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r02
     - 233, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r03
     - 233, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r04
     - 233, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r05
     - 233, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r06
     - 233, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r07
     - 233, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r08
     - 233, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r09
     - 233, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r10
     - 233, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c1r11
     - 233, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r00
     - 377, 95
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r01
     - 377, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r02
     - 377, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r03
     - 377, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r04
     - 377, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r05
     - 377, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r06
     - 377, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r07
     - 377, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r08
     - 377, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r09
     - 377, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r10
     - 377, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r11
     - 377, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c2r12
     - 377, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r00
     - 521, 95
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r01
     - 521, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r02
     - 521, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r03
     - 521, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r04
     - 521, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r05
     - 521, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r06
     - 521, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r07
     - 521, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r08
     - 521, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r09
     - 521, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r10
     - 521, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r11
     - 521, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c3r12
     - 521, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c4r07
     - 665, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c4r09
     - 665, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c4r10
     - 665, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c4r12
     - 665, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch0c0
     - 801, 1686
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch0c1
     - 1142, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch1c0
     - 788, 1293
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch1c1
     - 1117, 1293
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch2c0
     - 843, 915
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch2c1
     - 1207, 915
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch3c0
     - 1019, 571
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch4c0
     - 771, 212
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ch4c1
     - 1145, 212
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ident_0
     - 454, 778
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - ident_1
     - 454, 755
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader0_0
     - 729, 1625
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader1_0
     - 732, 1576
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader2_0
     - 728, 1364
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader3_0
     - 728, 1220
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - key_fetch_0
     - 417, 1039
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - key_fetch_1
     - 417, 1016
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - rmw_0
     - 636, 283
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - rmw_1
     - 607, 283
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - rx_clk0
     - 533, 1716
     - none
     - 4 on rx_clk0
     - 2
   * - rx_clk1
     - 424, 1523
     - none
     - 4 on rx_clk1
     - 2
   * - rx_clk2
     - 442, 1285
     - none
     - 4 on rx_clk2
     - 2
   * - rx_clk3
     - 292, 1130
     - none
     - 4 on rx_clk3
     - 2

72 clusters, 634 gates, 94 flops, 368 tie cells.
