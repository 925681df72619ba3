Route trial past the global-route gate
======================================

With the clock trees built and repaired (slow setup +0.008 ns, hold +0.071 ns fast and +0.262 ns
slow, 54,754 cells), global routing ended with no overflow after 18 rounds and 4.29 m of wire.
Repair at global route then left two kinds of miss, so the flow's own gate (setup -0.5 ns, hold
-0.1 ns) stopped ``make route``:

* setup -1.064 ns on ``u_line_mem4`` port-B read data into ``b_dout_reg[30]`` alone (the next
  worst is -0.05 ns); the two-corner repair session reads that path about 1 ns too well;
* hold -0.20 to -0.31 ns at the fast corner on line-memory write data, BIST and comb flops.
  A hold pass in the two-corner session ran 40 minutes on port-B endpoints it could not fix,
  and hold repair at the fast corner alone broke slow setup (-3.69 ns).

A copy of an earlier global route was taken past a widened gate to see whether the later stages
work. Detailed routing took 29 minutes and its violations fell 24,938, 9,387, 8,688, 359, 7, 0.
It used 3.34 m of wire and 389,102 vias. After routing, 28 nets and 30 pins broke the antenna
rule, which the flow cannot repair once filler cells fill every row. Extracted slow setup was
-3.26 ns on unbuffered read-address and BIST-enable nets to the northwest memories, which the
design repair at global route has since buffered. Their memory pins were ``B_ADDR`` and
``A_BIST_MEN``, which read -3.25 ns at the slow corner. The stream merged the seal ring and
labelled all ports. Only metal was filled, so the density check will fail until Activ and GatPoly
fill is added, and the analog block has no layout of its own.

This trial is not a sign-off database. The next work is the port-B read path of the northwest
block, hold repair judged one corner at a time, antenna repair before the filler cells, and front-
end fill.
