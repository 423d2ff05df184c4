Runs
====

One row for each run that reached a new stage or decided something; the records beside this
table give the cause and the fix. Slack is in ns, setup at the slow corner and hold at the fast
corner, in func unless noted. Figures marked "flow" are the layout tool's own timing with its
extraction; the others are the sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - 001
     - 4f48a8d
     - synthesis
     -
     -
     -
     -
     -
     - 518,082
     - 34,850
     - 001-first-synthesis
   * - 002
     - c1a1d57
     - global placement
     - -0.077 (flow, ideal clocks)
     - -0.576
     -
     -
     -
     -
     -
     - 002-placement-check
   * - 003
     - before c1a1d57
     - global route
     - 0.47 (flow)
     - 0
     - 0.10 (flow)
     - 1 to 2 edges
     -
     - 650,395
     -
     - 003-congestion
   * - 004
     - c1a1d57
     - final, sign-off of logic, timing, layout
     - 0.642
     - 0
     - 0.117
     - 0
     - 0 (router)
     - 655,789
     - 42,183 placed
     - 004-first-signoff
   * - 005
     - d435841
     - checks on bad inputs
     -
     -
     -
     -
     -
     -
     -
     - 005-checks-on-bad-inputs
   * - 006
     - d435841
     - final, sign-off of function, logic, timing, layout, DRC and LVS
     - 0.666
     - 0
     - 0.108
     - 0
     - density only
     - 656,394
     - 34,819 synthesized
     - 006-second-signoff
   * - 007
     - 3970bcd
     - whole sign-off, shift power, own checks
     - 0.583
     - 0
     - 0.113
     - 0
     - density only
     - 653,919
     - 34,819 synthesized, 41,911 placed
     - 007-full-signoff
   * - 008
     - 80efbde
     - DRC and LVS of the GDS with the own metal fill
     -
     -
     -
     -
     - 0
     -
     -
     - 008-decks-with-own-fill
   * - 009
     - 42f47da
     - timing with the metal fill, run 007 layout
     - 0.139 with fill (flow Liberty)
     - 0
     - 0.111 with fill
     -
     -
     -
     -
     - 009-fill-timing
   * - 010
     - 1ffc68f
     - shift port skew, trial layouts
     - 0.355
     - 0
     - 0.0995
     - 0
     -
     -
     - 34,624 synthesized
     - 010-shift-port-skew
   * - 011
     - 6194f54
     - function checks, mutants
     -
     -
     -
     -
     -
     -
     -
     - 011-mutant-tests
   * - 012
     - 1ffc68f
     - whole sign-off from a clean clone, SIGNOFF PASS
     - 0.355
     - 0
     - 0.0995
     - 0
     - 0
     - 650,114
     - 34,624 synthesized, 41,949 placed
     - 012-first-signoff-pass
   * - 013
     - 8bf5365
     - release 1.0: make signoff from a clean clone, SIGNOFF PASS
     - 0.516
     - 0
     - 0.131
     - 0
     - 0
     - 651,449
     - 34,624 synthesized, 42,132 placed
     - 013-release-signoff
   * - 014
     - d027ea7
     - signoff --release on the run 013 build, SIGNOFF PASS
     - 0.516
     - 0
     - 0.131
     - 0
     - 0
     - 651,449
     - 34,624 synthesized, 42,132 placed
     - 014-release-run
   * - 015
     - 7002b00
     - release 1.1: revision 2 ECO, make signoff and make signoff-1.0 from a clean clone, SIGNOFF PASS (both)
     - 0.515
     - 0
     - 0.131
     - 0
     - 0
     - 652,665
     - 66 added by the ECO, 42,198 placed
     - 015-eco-signoff
   * - 016
     - b102264
     - signoff --release of the ECO configuration on the run 015 build, SIGNOFF PASS
     - 0.515
     - 0
     - 0.131
     - 0
     - 0
     - 652,665
     - 66 added by the ECO, 42,198 placed
     - 016-release-run
   * - 017
     - ff47787
     - spare cell stage and whole sign-off of release 1.2 from a clean clone, SIGNOFF PASS
     - 0.514
     - 0
     - 0.131
     - 0
     - 0
     - 665,533
     - 1,020 spare cells added, 43,218 placed
     - 017-spare-signoff
   * - 018
     - 5431df4
     - signoff --release of the spare configuration on the run 017 build, SIGNOFF PASS
     - 0.514
     - 0
     - 0.131
     - 0
     - 0
     - 665,533
     - 1,020 spare cells added, 43,218 placed
     - 018-release-run
   * - 019
     - 5478f49
     - metal stage of revision 3 and whole sign-off of release 1.3 from a clean clone, SIGNOFF PASS
     - 0.514
     - 0
     - 0.131
     - 0
     - 0
     - 665,533
     - 0 added, 4 spare cells in use, 14 nets rerouted, 43,218 placed
     - 019-metal-signoff
   * - 020
     - 70c4435
     - signoff --release of the metal configuration on the run 019 build, SIGNOFF PASS
     - 0.514
     - 0
     - 0.131
     - 0
     - 0
     - 665,533
     - 0 added, 4 spare cells in use, 14 nets rerouted, 43,218 placed
     - 020-release-run

   * - 021
     - 71350fe
     - make signoff of release 2.0 from a clean clone, SIGNOFF FAIL (input clock fanout 11 against 8, mutants 83.3%); power 73.22 mW
     - 0.726
     - 0
     - 0.113
     - 0
     - 0
     - 649,568
     - 72 clock gates over 2,805 flops, 38,021 placed
     - 021-low-power-signoff
   * - 022
     - 8d441d2
     - make signoff's targets of release 2.0 in a clean clone, SIGNOFF OPEN (mutants 83.3%, pending); power 73.18 mW
     - 0.627
     - 0
     - 0.100
     - 0
     - 0
     - 648,973
     - 72 clock gates over 2,805 flops, 1,022 spare cells, 38,028 placed
     - 022-low-power-signoff
   * - 023
     - 3c20d44
     - make signoff's targets of release 2.0 in a clean clone with the new bench tests, SIGNOFF PASS (mutants 86.7%); power 73.18 mW; make releases 1.0 to 2.0 equal to their checksums
     - 0.627
     - 0
     - 0.100
     - 0
     - 0
     - 648,973
     - layout of run 022 (DEF checksum equal)
     - 023-low-power-signoff
   * - 024
     - 45f9465
     - release run of release 2.0 (signoff run --release), lock and 20 recorded figures compared, SIGNOFF PASS; mutant check 1,682 s; CI 1,277 s
     - 0.627
     - 0
     - 0.100
     - 0
     - 0
     - 648,973
     - layout of run 022 (DEF checksum equal)
     - 024-release-run
   * - 025
     - 45f9465
     - make signoff's targets of release 2.0 in a clean clone at the release run's commit, SIGNOFF PASS, record unchanged; make releases 1.0 to 2.0 equal to their checksums
     - 0.627
     - 0
     - 0.100
     - 0
     - 0
     - 648,973
     - layout of run 022 (DEF checksum equal)
     - 025-low-power-signoff
   * - 026
     - 5968fbe
     - release 2.1 (three RTL repairs) laid out by release 2.0's flow, the DEF rebuilt equal in a clean clone of 2d80c67; make signoff SIGNOFF OPEN, 29 checks passed, mutant score open (tool row, own proof standing in); own checks passed; timing with the fill failed on a scan data hop (-0.286 ns)
     - 0.109
     - 0
     - 0.103
     - 0
     - 0
     - 647,362
     - 38,104
     - 026-repair-signoff
   * - 027
     - 076c68e
     - release run of release 2.1 (signoff run --release), lock and 20 recorded figures compared, SIGNOFF FAIL on the mutant score alone (30 passed)
     - 0.109
     - 0
     - 0.103
     - 0
     - 0
     - 647,362
     - layout of run 026
     - 027-release-run
   * - 028
     - 9efa016
     - make signoff on run 026's layout with the functional sign-off constraints' false path into out_clk's scan data pin (proof: equivalence at scan_en 0; make equiv-bad in CI): SIGNOFF OPEN, 29 checks passed, mutant score open (tool row); own checks passed; timing with the fill passed (+0.004 ns)
     - 0.342
     - 0
     - 0.103
     - 0
     - 0
     - 647,362
     - layout of run 026
     - 028-fill-exception-signoff
   * - 029
     - a8f7a80
     - release run of release 2.1 (signoff run --release), lock and 20 recorded figures compared, SIGNOFF FAIL on the mutant score alone (30 passed)
     - 0.342
     - 0
     - 0.103
     - 0
     - 0
     - 647,362
     - layout of run 026
     - 029-release-run
   * - 030
     - c76b371
     - release 2.2 (resets of the memory write path at clock edges): new layout from synthesis, then make signoff: SIGNOFF OPEN, 29 checks passed, mutant score open (tool row); own checks passed; timing with the fill passed (+0.247 ns)
     - 0.485
     - 0
     - 0.102
     - 0
     - 0
     - 647,273
     - 38,085
     - 030-reset-repair-signoff
   * - 031
     - e06792e
     - release run of release 2.2 (signoff run --release), lock and 20 recorded figures compared, SIGNOFF FAIL on the mutant score alone (30 passed)
     - 0.485
     - 0
     - 0.102
     - 0
     - 0
     - 647,273
     - layout of run 030
     - 031-release-run

``release_defs.sha256`` holds the checksum of release 2.2's final DEF, written by ``make release-defs`` and
compared by ``make check-release-defs``; at commit 5fa878c it holds those of releases 1.0 to 2.0, and at commit
3c900f3 release 2.1's.

``signoff.csv`` beside this table is written by ``signoff run --record`` and compared by the
sign-off's record check.
