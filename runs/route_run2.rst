Route run 2: skew, antenna and clk_reg chain changes after route run 1
======================================================================

RTL of commit 953b65b, flow of commit f454587, ``NUM_CORES=8``, in a fresh clone. It
added the clk_reg delay chain and the half-margin repair at global route, and the first
version of the skew and antenna repair on the extracted first route. The sign-off run was
stopped at its start, once this run's own reports had shown the shift-mode fault below;
route run 3 replaced it.

Stage times: global placement 658 s, detailed placement 57 s, clock tree 213 s (the chain
is sized by timing the tree after each added stage), global route 936 s (the repair at
half margins resized 8,272 cells and added 544 buffers), detailed route 3,876 s with two
other runs on the machine.

The detailed-route stage routed three times. Violations by iteration::

    first route     29598 16012 14883 2232 227 17 12 12 0
    second route    29486 15967 14710 1986 320 40 20 20 0
    third route     29468 16343 14804 1904 152  9  3  3 0

.. list-table::
   :header-rows: 1

   * - after
     - antenna nets
     - ungated clk_core leaf means, slow corner (derated)
   * - first route
     - 35
     - 2.977 to 3.763 ns, mean 3.519 ns
   * - second route (59 clock buffers, diodes)
     - 12
     -
   * - third route (diodes)
     - 14
     - 3.307 to 3.757 ns, mean 3.533 ns

Each full reroute cleared the nets that got diodes but pushed others over the ratio, so
route run 3 puts diodes on every net within 30% of the limit.

The flow's final report (one corner a session, extracted)::

    func   ss_100C_1v60  setup +2.066 ns    func   ff_n40C_1v95  hold +0.033 ns
    shift  ss_100C_1v60  hold  -0.510 ns    shift  ff_n40C_1v95  hold -0.192 ns

    lane 0 loop slack 3.970 ns    lane 0 accumulate slack 4.821 ns
    lane 1 loop slack 3.754 ns    lane 1 accumulate slack 5.249 ns
    lane 2 loop slack 3.609 ns    lane 2 accumulate slack 3.886 ns

The chain ahead of the clk_reg tree had been sized at the clock-tree stage on placement
estimates, where the clk_core tree read 4.09 ns. Routed, the clk_core tree came out at
3.35 ns while the short chain kept its delay, so the clk_reg registers were clocked
0.94 ns after the clk_core registers at the slow corner. Shift mode then missed hold the
other way, from ``reg_addr`` to the port's holding registers and from core registers into
the port's synchronizers::

    Startpoint: reg_addr[0] (input port clocked by shift)
    Endpoint: u_reg_port/cross_addr[0]$_DFFE_PP_
      3.211  clock network delay (propagated), launch
      4.472  clock network delay (propagated), capture
     -0.510  slack (VIOLATED)

The skew round of the detailed-route stage now measures both means on the extracted route
and removes or adds chain stages. Run on this layout, it took six of the 20 stages out and
left the clk_reg registers 0.21 ns before the clk_core registers.

The routed loop slack at the slow corner is 3.6 to 4.0 ns, and the accumulate path keeps
3.9 to 5.2 ns, more than the 1.5 ns held for the low-cut change.
