.. Written by flow/spare_list.py from the final layout of release 1.5.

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
   * - c5r01
     - 809, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c5r03
     - 809, 533
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c5r08
     - 809, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c5r11
     - 809, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c6r01
     - 953, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c6r03
     - 953, 533
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c6r08
     - 953, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c6r11
     - 953, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c7r01
     - 1097, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c7r03
     - 1097, 533
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c7r08
     - 1097, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c7r11
     - 1097, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c8r01
     - 1241, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c8r03
     - 1241, 533
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c8r08
     - 1241, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c8r11
     - 1241, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c9r01
     - 1385, 238
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c9r03
     - 1385, 533
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c9r08
     - 1385, 1248
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - c9r11
     - 1385, 1682
     - 2 a22oi_1, 2 inv_1, 1 nand2_1, 1 nor2_1, 1 o21ai_1, 1 xnor2_1
     - 1 on core_clk
     - 5
   * - ident_0
     - 473, 786
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - ident_1
     - 473, 763
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader0_0
     - 877, 1666
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader1_0
     - 731, 1553
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader2_0
     - 871, 1334
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - kbuf_reader3_0
     - 880, 1266
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - key_fetch_0
     - 412, 1046
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - key_fetch_1
     - 412, 1024
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - rmw_0
     - 685, 253
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - rmw_1
     - 646, 283
     - 3 a22oi_1, 1 buf_2, 3 inv_1, 1 mux2_1, 2 nand2_1, 2 nor2_1, 2 o21ai_1, 2 xnor2_1, 1 xor2_1
     - 2 on core_clk
     - 7
   * - rx_clk0
     - 561, 1724
     - none
     - 4 on rx_clk0
     - 2
   * - rx_clk1
     - 461, 1520
     - none
     - 4 on rx_clk1
     - 2
   * - rx_clk2
     - 398, 1323
     - none
     - 4 on rx_clk2
     - 2
   * - rx_clk3
     - 351, 1066
     - none
     - 4 on rx_clk3
     - 2

80 clusters, 698 gates, 102 flops, 408 tie cells.
