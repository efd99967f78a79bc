Run 4: global and detailed routing
==================================

Global routing used layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5 and tracks of 0.48 um by 0.42 um. The first pass overflowed by
4,343 tracks and the final pass left one gcell edge over by one track, with
free tracks beside it. Usage was 45% on Metal2, 43% on Metal3, 34% on Metal4
and 24% on Metal5.

A design repair on the global routes inserted 1,316 buffers for fanout
violations that the timing report did not show, and cost 0.44 ns of setup
slack (0.87 to 0.43 ns). It was taken out of that stage.

Detailed routing ended with no violation, 3.24 m of wire and 509,000 vias in
under 8 s. The first final report read a hold slack of -0.263 ns because the
extraction had not been handed to the timer. With it, the flow read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - +0.677 ns
   * - Hold WNS, slow corner
     - +0.149 ns
   * - Hold WNS, fast corner
     - +0.049 ns
   * - Router violations
     - 0

The whole flow from synthesis to GDS took about two minutes on eight
threads.
