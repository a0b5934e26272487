.. Written by flow/spare_list.py from the final layout of release 1.4.

.. list-table::
   :header-rows: 1

   * - cluster
     - centre (um)
     - gates
     - flops
     - tie cells
     - in use
   * - c0r00
     - 89, 95
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r01
     - 89, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r02
     - 89, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r03
     - 89, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r04
     - 89, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r05
     - 89, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r06
     - 89, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r07
     - 89, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r08
     - 89, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r09
     - 89, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r10
     - 89, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r11
     - 89, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c0r12
     - 89, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r00
     - 233, 95
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r01
     - 233, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r02
     - 233, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r03
     - 233, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r04
     - 233, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r05
     - 233, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r06
     - 233, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r07
     - 233, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r08
     - 233, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r09
     - 233, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r10
     - 233, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r11
     - 233, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c1r12
     - 233, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r00
     - 377, 95
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r01
     - 377, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r02
     - 377, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r03
     - 377, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r04
     - 377, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r05
     - 377, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r06
     - 377, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r07
     - 377, 1108
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r08
     - 377, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r09
     - 377, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r10
     - 377, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r11
     - 377, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c2r12
     - 377, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r00
     - 521, 95
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r01
     - 521, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r02
     - 521, 382
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r03
     - 521, 529
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r04
     - 521, 673
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r05
     - 521, 817
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r06
     - 521, 960
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r07
     - 521, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r08
     - 521, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r09
     - 521, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r10
     - 521, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r11
     - 521, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c3r12
     - 521, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c4r07
     - 665, 1104
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - c4r09
     - 665, 1391
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - spare_c4r09_inv_0, spare_c4r09_inv_1, spare_c4r09_nand2_0, spare_c4r09_nor2_0
   * - c4r10
     - 665, 1539
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - spare_c4r10_inv_1, spare_c4r10_nand2_0, spare_c4r10_nor2_0
   * - c4r12
     - 665, 1826
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
     - none
   * - ident_0
     - 460, 786
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - none
   * - ident_1
     - 460, 763
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - none
   * - kbuf_reader0_0
     - 729, 1625
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - none
   * - kbuf_reader1_0
     - 729, 1591
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - spare_kbuf_reader1_0_inv_0, spare_kbuf_reader1_0_nor2_0
   * - kbuf_reader2_0
     - 728, 1375
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - spare_kbuf_reader2_0_inv_0, spare_kbuf_reader2_0_inv_1, spare_kbuf_reader2_0_inv_2, spare_kbuf_reader2_0_nand2_0, spare_kbuf_reader2_0_nor2_0
   * - kbuf_reader3_0
     - 729, 1220
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - spare_kbuf_reader3_0_inv_0, spare_kbuf_reader3_0_nand2_0
   * - key_fetch_0
     - 425, 1058
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - none
   * - key_fetch_1
     - 425, 1035
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - none
   * - rmw_0
     - 650, 283
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - none
   * - rmw_1
     - 621, 283
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
     - none
   * - rx_clk0
     - 534, 1720
     - none
     - 4 on rx_clk0
     - 2
     - none
   * - rx_clk1
     - 455, 1523
     - none
     - 4 on rx_clk1
     - 2
     - none
   * - rx_clk2
     - 444, 1308
     - none
     - 4 on rx_clk2
     - 2
     - none
   * - rx_clk3
     - 349, 1092
     - none
     - 4 on rx_clk3
     - 2
     - none

70 clusters, 618 gates, 92 flops, 358 tie cells, 16 gates or flops in use.
