Top: station fix, register trees by engine row, port buffers
================================================================

These runs took the top from the earlier engine views to the signed-off
engine's views (``make abstract LEVEL=ibc_engine``) and worked on the three
classes of miss that layout run 14 left (``runs/top_layout.rst``). Each was
built with ``make layout LEVEL=ibc_top`` on eight threads and timed with
``signoff run signoff/ibc_top.toml --only slack,electrical`` (and ``clocks``
for run 15) on the routed DEF. Figures are sign-off's, in mode ``func``.

Causes
------

* Setup at the west ports. In run 14 ``wk_valid`` enabled all 262 data
  registers of its station, and the port arrives 470 ps into the cycle. The
  station now loads its output register whenever the slice advances and its
  skid whenever the skid is empty (``rtl/top/ibc_top_west.sv``), so no port
  reaches an enable and ``in_ready`` enables 131 bits instead of 262.
* Skew of the top's registers. One tree for all 3,890 registers over the
  978 um column had 130 to 190 ps of skew (``CTS-0901``). The registers now
  hang on nine trees, one for each engine row, fed from the spine leaf of
  that row, and one for the AXI block in the north channel, which stretched
  its row's tree to 151 ps. ``flow/ibc_top/clock_balance.tcl`` then delays the
  early member of each engine's group (the engine at its pin plus its own
  insertion, and its rows) to the latest one.
* Ports without a buffer. Setup repair removes buffers that it finds of no
  use, the port buffers among them (255 ports in run 15). With
  ``SKIP_BUFFER_REMOVAL`` they stay, and a port net that still reaches logic
  gets a buffer again after repair.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS, ends
     - hold WNS at FF, ends
     - other
   * - 15
     - station first fix, row trees balanced row against engine
     - -26.7 ps, 29
     - -45.7 ps, 764
     - 255 ports without a buffer; port registers up to 106 ps off the
       mean, 1,048 of 2,722 over 47 ps
   * - 16
     - skid loads when empty, one target for the whole column taken afresh
       each round (it climbed to 818 ps), port buffers kept from repair
     - stopped at global route
     -
     - 7,000 tracks of overflow: repair could no longer size or remove
       the port buffers
   * - 17
     - one fixed target for the column, port buffers put back after repair,
       hold again after global routing with a margin of 15 ps
     - -118.2 ps, 766
     - -44.0 ps, 395
     - 15,600 hold buffers, eight on some west port paths
   * - 18
     - column balanced again on global routes, setup alone at the tree
     - -440.6 ps, 353
     - -41.0 ps, 120
     - the global-route estimate put the engine pins 100 to 300 ps late and
       the balance swung between rounds
   * - 19
     - each engine and its rows against their latest, hold after global
       routing without margin
     - -61.4 ps, 324
     - -34.5 ps, 60
     - one pin over the slew limit (345 ps), every port buffered

Run 19 is kept. Its worst setup paths run from the MBIST status pipeline in
channel 4 to the AXI read data in the north (-61 ps) and from the west ports
of rows 1 and 7 into their stations (-56 ps), where hold repair put four
buffers behind the port::

   u_mbist_status_pipe.stage[0][74] -> u_regs.s_axi_rdata[10]   -61.4 ps
   w1_data[91] -> u_west1.engine_data[91]                        -56.1 ps
   u_reset.u_axi_sync.q -> u_status.error[2]/SI (hold, FF)       -34.5 ps

A single target for the whole column (runs 17 and 18) puts up to twelve
delay buffers ahead of the north row. Their 5% derate does not cancel between
the port's reference register and a station in another row, so each west
port needed up to eight hold buffers, which then missed setup. Balancing
each engine with its own rows keeps the chains short. What remains at the
ports is the derate of about 700 ps of latency on both sides of a path that
shares only the spine's first buffers. A spine that shares more of the path
to every row, or less latency, is the next step.
