Release 1.5 spare count
=======================

Release 1.5 adds INT_STATUS bit 2 ERROR and INT_ENABLE bit 2 (interface, Bus errors) and is planned as a metal-only change on release 1.4's final layout, with the two spare flops and the clock buffer of cluster 01 (specification, Release 1.5 ECO, Count of spares). Before any edit, ``make error-count`` counted the spare cells that the change's terms need and the reach of the nets that the terms read. The run was made at c47c724 on release 1.4's final layout, whose DEF has the digest c1633557... of release 1.4's record and release runs, on 2026-12-22 in 2.6 minutes. The report is kept in ``runs/excerpts/spare_count_release_1_5.txt``.

Result
------

The count stops release 1.5 before the edit. The terms of the two new flops, counted together, need more than the five logic cells that cluster 01 has left once release 1.4's ID gates are freed, and the next cluster lies 180 um away, where eight of the eleven nets that the terms read would pass the 0.75 ns transition limit with a branch to it.

.. list-table:: Least spare cells of each term
   :header-rows: 1

   * - Term
     - Kinds of a whole cluster
     - Cluster 01's free cells (inv_2, nand2_2, nor2_2, a21oi_2, xor2_2)
   * - ERROR's D
     - 3
     - 4
   * - INT_ENABLE bit 2's D
     - 1
     - 3
   * - both flops' D together
     - 4
     - more than 5
   * - irq's D
     - 2
     - 2
   * - read value bit 2 (either input of release 1.4's read tree)
     - 4
     - more than 5

Lines of the report::

   clusters: 01 at 269.10 27.20 um, 02 at 356.50 119.68 um, 179.9 um apart
   reach net6991 buf_1 169.3 23.72 59.27 81.5 0.451 1.103
   reach _15224_ nand3_1 156.4 6.98 39.95 63.2 0.228 0.954
   beyond 0.75 ns or the driver's limit with a branch to cluster 02: 8 nets
   least error+enable more_than_5 free -
   least error+enable 4 cluster c0 = a21oi(_15224_, spare_01_flop_a/Q, net7079); c1 = inv(spare_01_flop_a/Q); c2 = mux2(_15220_, net6991, spare_01_flop_b/Q); c3 = o21ai(net6991, c1, c0)

Method
------

The loads step extracts release 1.4's final layout at ss_100C_1v60 and writes each input net's driver, place, load and slew. The count takes each branch to cluster 02 as the Manhattan distance from the driver to the cluster's centre at 0.20 fF/um, plus the smallest spare input, and looks the slew up in the driver's Liberty table at its present input slew. On nine of the nets, the model gave the present slews 0.005 to 0.041 ns above the timer's (0.456 against 0.451 ns on net6991), so it does not understate them. The least cells come from an exact synthesis: an SMT solver looks for a circuit of k cells of the given kinds, for k from 1 up to 4 or 5, whose inputs are the nets and the tie cell's outputs and whose outputs are the terms. Each circuit that it finds is evaluated again over every input combination without the solver, and the run stops if one is wrong.

What was not checked
--------------------

- The terms are counted one by one, except the two flops' terms, which are also counted together. The sum of ten cells for all four terms is therefore not a proven lower bound, since terms can share cells. The conclusion rests on the joint count of the two flops' terms alone.
- The count offers the solver only the nets named in the specification and the tie cell's outputs. Another net of the layout could in principle serve a term, and none was searched for beyond the register file's decode and write nets.
- The reach figures are lower bounds from straight branches and a linear wire load, not routed nets. They were not confirmed by a route, since no edit was made.
- The RTL's choice of pslverr as ERROR's set term, the cheapest one found, was made before the count. Other set terms, such as the completing transfer's own error, would need more cells.
- No change list, ECO stage, sign-off configuration or layout check of release 1.5 exists, so none of the design review's findings R26 to R29 has been exercised.
