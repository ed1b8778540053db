Release 1.1: sign-off and hand-off from a clean checkout
========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d2a9f0e with an empty build folder. It rebuilt both levels from synthesis
to GDS, ran the sign-off command on each at its release bars, the clock
trunk reports, the testbench and the project's own checks, and ended with
all 10 steps passed in 44 minutes. ``make handoff`` then built the 44
hand-off views from that build folder in 3 minutes, in a clean clone of
commit c67db86, and ``make integration-tables`` wrote the integration
notes' tables from it; the committed tables are that output.

The first hand-off attempt, in the release clone itself, stopped on the
new capture constraints: every ``clk_ring`` reference register read 20 ns
from the mean arrival, because the check counted the arrival from time 0
while capture's ``clk_ring`` rises at 20 ns. The check now counts from the
clock's first rising edge (commit c67db86), and the hand-off was written
again from a clean checkout of that commit, reading the release build.

Both levels give SIGNOFF PASS with the capture mode, the outline goals,
every serious review finding of the design planted as a fault and caught,
and the figures within the record's bounds of ``runs/signoff.csv``, which
the record runs of commits d8886e5 (partition) and c6a3569 (top) wrote
(``runs/018``):

.. code-block:: text

   SIGNOFF PASS pfb_beam: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, rebuilt

   pfb_beam  PASS  slack        57 of 57 items passed
   pfb_beam  PASS  drc          3 of 3 items passed
   pfb_beam  PASS  lvs          10 of 10 items passed
   pfb_beam  PASS  mutants      2 of 2 items passed
   pfb_beam  PASS  faults       7 of 7 items passed
   pfb_beam  PASS  record       20 of 20 items passed
   pfb_top   PASS  slack        66 of 66 items passed
   pfb_top   PASS  drc          3 of 3 items passed
   pfb_top   PASS  lvs          12 of 12 items passed
   pfb_top   PASS  mutants      2 of 2 items passed
   pfb_top   PASS  levels       1 of 1 items passed
   pfb_top   PASS  goals        3 of 3 items passed
   pfb_top   PASS  faults       7 of 7 items passed
   pfb_top   PASS  record       20 of 20 items passed

   own-checks: 0 of 9 failed
   trunk nets 133, violations 0 (pfb_beam); trunk nets 118, violations 0, partition landings 0 of 8 (pfb_top)
   FLAT TIMING PASS: func slow_1p08V_125C: setup 0.478 ns, hold 0.307 ns
   FLAT TIMING PASS: capture slow_1p08V_125C: setup 8.797 ns, hold 0.307 ns
   FLAT TIMING PASS: shift slow_1p08V_125C: setup 4.045 ns, hold 0.307 ns, test controls 2.649 ns (to scan_out[25])
   FLAT TIMING PASS: func fast_1p32V_m40C: setup 2.615 ns, hold 0.097 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``runs/015``, commit 65302d6)
     - release 1.1 (this run, commit d2a9f0e)
   * - Modes timed by sign-off
     - func, shift
     - func, shift, capture
   * - ``pfb_beam`` setup, hold
     - +0.475 ns, +0.116 ns
     - +0.513 ns, +0.111 ns
   * - ``pfb_top`` setup, hold (on the partition's views)
     - +0.412 ns, +0.135 ns
     - +0.630 ns, +0.140 ns
   * - Capture setup (slow), hold (fast)
     - not timed
     - ``pfb_beam`` +12.355, +0.111 ns; ``pfb_top`` +13.994, +0.140 ns;
       flat +8.797, +0.097 ns
   * - Flat setup, hold
     - +0.294 ns, +0.101 ns
     - +0.478 ns, +0.097 ns
   * - Test controls, flat, slow corner
     - not timed
     - +2.649 ns (``scan_en`` to ``scan_out[25]`` in 11.351 ns, bound 14)
   * - Partition views
     - nominal extraction, test controls free
     - each corner's extraction, ``test_mode`` at 0
   * - Cells after synthesis
     - 27,718 and 7,250
     - 27,849 and 7,249
   * - Placed WNS
     - +0.597 ns, +0.781 ns
     - +0.628 ns, +0.857 ns
   * - Placed standard cells without fill and decap, four partitions and
       the top
     - 146,041 (``make placed-instances`` on that build)
     - 146,297
   * - Static IR drop
     - 0.057%, 0.132%
     - 0.055%, 0.127%
   * - Power on the workload
     - 26.0 mW, 120.3 mW
     - 26.1 mW, 120.8 mW
   * - Top clock pin slew (typical)
     - 132 ps
     - 141 ps
   * - Trunk report
     - landings against the partition's abstract: 0, 0
     - landings against abstract and routed metal: 0, 0
   * - Reset test selection
     - gates built by synthesis
     - ``sg13g2_mux2_1`` cells, kept
   * - Testbench runs
     - 11
     - 12 (``test_reset`` added)
   * - Mutants caught
     - ``pfb_beam`` 26 of 30, ``pfb_top`` 27 of 30
     - ``pfb_beam`` 26 of 30, ``pfb_top`` 27 of 30
   * - Outline (um2)
     - 1,468,287 and 10,010,623
     - 1,468,287 and 10,010,623

The partition's mutant draw is new, since the reset synchronizer's text
changed. Its survivors (0, 3, 20, 24, 101 and 103) and the top's (0, 1 and
23) are the mutants listed in ``runs/012-mutant-survivors.rst`` under
other numbers there (the partition's 19 is now 20, the top's 24 is now
23); the new draw's mutant of the test-mode reset arm is caught by
``test_reset``. Coverage: ``pfb_beam`` lines 95.9%, branches 91.8%;
``pfb_top`` 97.1% and 93.5%.

The placed standard cells (``make placed-instances`` on the release
build) are 33,589 in each partition and 11,941 at the top without fill and
decap cells, 146,297 in all, 1.74 times the requirements' estimate of
84,000. Without the 87 and 232 antenna cells and the 3,954 and 3,527
buffers, inverters and delay cells that the layout added, they are 29,548
and 8,182. The library has no tap cells. With fill and decap cells the
routed databases hold 74,804 and 221,875 cells.

The top's pins follow the placement and moved against release 1.0: the
west sample bus 18.48 um north and the east channel stream 5.04 um north.
The outlines are unchanged.

The layout pictures ``img/pfb_beam_placed.png``, ``img/pfb_beam_routed.png``,
``img/pfb_top_placed.png``, ``img/pfb_top_routed.png`` and the clock
pictures beside them come from this run. Sign-off DRC ran with the extra
rules and without the density rules, with the SRAMs and, at the top, the
partition as black boxes.

Hand-off
--------

.. code-block:: text

   run          runs/019-release-signoff
   build folder /var/cache/pfb/release/r6/build
   commit       d2a9f0e19577d11246784e223d489bc20d8a1910 (clean, /var/cache/pfb/release/r6)
   hand-off     c67db8643902ec673734537a01450ce4a6ec9133 (clean, /var/cache/pfb/release/h6)
   sign-off     SIGNOFF PASS pfb_beam: 31 passed; not applicable: frozen, rebuilt, levels
   sign-off     SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, rebuilt
   written      2026-12-20 19:59 UTC


   file                                          bytes  sha256
   pfb_beam/grade.tcl                              763  1bd62095ce28c7ddb37f0c65b458b9929ee4082adab3dac59f58ac94533f767c
   pfb_beam/pfb_beam.gds                      42042858  22fcd92bd5b4b29c6e9ff026b274e78abe052b17a770897896d93f77471d4626
   pfb_beam/pfb_beam.lef                         69381  8bb9b1509bb9f4eba8cc3df4957d1f0d910f50d3bc10c19ffb339f9e032d607c
   pfb_beam/pfb_beam.pg.v                      8423896  648cf1d1f92bb78a01827ad011b239f556579ff892935d0a3cdf8cadf07870a4
   pfb_beam/pfb_beam.scan_chains.txt               898  4d7edbdc2b0461f30d4cb73f3e57783d77254bf8b9c6b01cc811c53fd41560fe
   pfb_beam/pfb_beam.trunks.txt                 684228  23a655d916c26648a8ee953305ce55b0b7eee30930c6326732e644c7af2e16bf
   pfb_beam/pfb_beam.v                         7415948  59ee5dcbbe4bfe9986d371dfb54a85913c6c3837a1ccf0675a90d2e593b8b9c0
   pfb_beam/pfb_beam_capture_fast.sdc             3356  acfe57e40396052071a55790938d7c2b8c5caf8e2c0a0e1b768277a05404331f
   pfb_beam/pfb_beam_capture_slow.sdc             3361  083ab9450556deb169ba99b6bc7df4e4a65ff2edcca1b62db96be8df1eaeabf0
   pfb_beam/pfb_beam_capture_typ.sdc              3332  a9684713508d4741b89882eb6c9c5ff33a628509f1f043f112b513ecb6f726fb
   pfb_beam/pfb_beam_fast.lib                   431260  d0c40cd4fbff48700c6c698a2f8c6da9e54e51c3defe46b7288115a4bc7cc79e
   pfb_beam/pfb_beam_fast.spef                34046822  5ded700cc3dc2082628b88c1fc62e0b408caf5ee20b6d25780b9a8660a2878fb
   pfb_beam/pfb_beam_func_fast.sdc                5172  33bb18108106a6e612034868027d3ca81897406819635c207c1169057b8df1ee
   pfb_beam/pfb_beam_func_slow.sdc                5177  fc7e561c61275fe63215806117c769988e24bd05c6dbf7c227195646aaa3838c
   pfb_beam/pfb_beam_func_typ.sdc                 5148  8f396d00e299eaf338628c33668cf4cc9641c9e2cbedf08625e1a4a02d33ade3
   pfb_beam/pfb_beam_shift_fast.sdc               5389  1587a80e92eb3c61bdb6e5b555f48f023bcb12e1c4fdc02b11de276bab883883
   pfb_beam/pfb_beam_shift_slow.sdc               5394  edcd1ff69fcb7fb06422ec1c69c8db628f600d63da1fdc9fb167f0b0e4c47d07
   pfb_beam/pfb_beam_shift_typ.sdc                5365  f4b01da37d8c586b2f640848acd77c6e5a262a3d7a3a8a0124ba2c0e30233894
   pfb_beam/pfb_beam_slow.lib                   426677  de54c649c114b58f61ba285cad031144201ec35fe52895f5729b56d09c215587
   pfb_beam/pfb_beam_slow.spef                34046822  d94dbda58c82f68ecd13df0462d8e8b2904ab1819f0184063de45f91bb5aedc3
   pfb_beam/pfb_beam_typ.lib                    429125  b3e76bc70d95f2a07c1757f3505259a70361eaf3ea044b2f195eabf2d7ddf708
   pfb_beam/pfb_beam_typ.spef                 34046819  44e35549567a6edb7666f1038794250ff1aaededd17ab3ed486e52e0a299be50
   pfb_top/grade.tcl                               763  1bd62095ce28c7ddb37f0c65b458b9929ee4082adab3dac59f58ac94533f767c
   pfb_top/pfb_top.gds                        77734368  c37fd0ec408c61dabc958c89a1fe1b8cc8bc800855d6f54dc575c475bb61966e
   pfb_top/pfb_top.lef                           70177  d05f28061ed6b7495b487880ed49df7ea74381ae4709c8eefa43588ca6022dac
   pfb_top/pfb_top.pg.v                        2209993  a9eb55baee7363d8c1b602ab8c3ec07f0104f141b02b5b8928f97878e2d8f6df
   pfb_top/pfb_top.scan_chains.txt                 635  a3b417e60131f38546bc08d9d0a6506814debb92bee2b9aab8051d200f7ba563
   pfb_top/pfb_top.trunks.txt                   484383  780f0e0ec56241bb50c8bc33cbef69dce2cb9eee6f3d4d298314121441ae576b
   pfb_top/pfb_top.v                           1851424  e2b83bd0b38491d77f2e3528bd4ec3f4415eb7c7eff83a7a70cf59f90844c7b9
   pfb_top/pfb_top_capture_fast.sdc               3908  84131537f619af72a8d4fab61ba08bbb6dfd55105b58139b2677239fbc7eaaf2
   pfb_top/pfb_top_capture_slow.sdc               3892  73a30583248875780b4c3fad0ec84da0b8aafb02dfa445ab503fc133d5b05d4e
   pfb_top/pfb_top_capture_typ.sdc                3909  958e56732feac3468bbd5d7a2269df8082862c0d5514475882c553c229b62dcd
   pfb_top/pfb_top_fast.lib                     480166  c5dafef2a34b89ee67e1428850e90318dd53d7c1422a479e70503ac860666b8f
   pfb_top/pfb_top_fast.spef                  18112950  f87bc9c4a49e00484a062ef5734927f7e0b39150f71078d855fd71c472f074a2
   pfb_top/pfb_top_func_fast.sdc                  5541  b08c077fa8e8f440be3d1da30f459e735bab58004610a04468249e03ca523762
   pfb_top/pfb_top_func_slow.sdc                  5525  b08898cc4a87133d9ac5e752babf3a918f51c481286a4ea7d6ffcbf66d93ecc1
   pfb_top/pfb_top_func_typ.sdc                   5542  21d7eea743b7a0db9c5ad91468849dcbd8cefedbfa6d2f167504048ff7663da6
   pfb_top/pfb_top_shift_fast.sdc                 5582  b990f2b8c4e355629e89e57869af7608129c908cdd5923d7bb78545230c85820
   pfb_top/pfb_top_shift_slow.sdc                 5566  40e0e2315071e6b0dee8ff6b0a4fb84f8a145a035c66128dc4c539a2867b7245
   pfb_top/pfb_top_shift_typ.sdc                  5583  7603f954840a8e1639dd51343a28acbcce8e649e8f853f74740bf6fb7127ea33
   pfb_top/pfb_top_slow.lib                     480226  9969211fd2b69b31f350f3922b78b14c29a4284ea17a363c110ee654fea5a8cb
   pfb_top/pfb_top_slow.spef                  18112950  9800ff539944f19f2fb5832300f4e3067a4c2bb9eb9f095c1ceaba2905111f16
   pfb_top/pfb_top_typ.lib                      485958  64809f0da0223c3fec9edbf88f5856b4995c3f6e444ace245dd4d65446bf30ca
   pfb_top/pfb_top_typ.spef                   18112947  802b66d35db5b6cd1298eaee03fd931841624c835b0ad5bfb8cd28404e2772fe
