Runs
====

One row per run that reached a stage. Setup and hold are the worst slacks at SS
with 5% derate and the limits' uncertainty; before the clock tree, clocks are
ideal and hold is not yet repaired. Overflow is the global router's count of
overflowing edges. Area is standard-cell area from the stage's own report.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - *First synthesis of both levels*
     - dgm_pipe
     - synthesis
     - +22 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 12,924 cells
   * - *First synthesis of both levels*
     - dgm_top
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 27,605 cells
   * - *Partition trial global route beside the queue SRAMs*
     - dgm_pipe
     - trial global route
     - n/a
     - n/a
     - n/a
     - 47 edges (first floorplan: 153% at the SRAMs)
     - n/a
     - n/a
   * - *Placement trial of both levels*
     - dgm_pipe
     - placement
     - +99
     - 0
     - -11.7
     - not run
     - not run
     - 2,759 (60% placed)
   * - *Placement trial of both levels*
     - dgm_top
     - placement
     - +15
     - 0
     - -8.1
     - not run
     - not run
     - 46,333 with partitions (70%)
   * - *Partition to GDS and its first whole sign-off*
     - dgm_pipe
     - GDS, sign-off OPEN (mutants)
     - +114
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 2,389.5 (64.9%)
   * - *Top to GDS and its first whole sign-off*
     - dgm_top
     - GDS, sign-off FAIL (listed items)
     - +52.9
     - 0
     - +7.4 (FF, func); -446 (SS, shift)
     - 0
     - 0
     - 47,887 with partitions (72.1%)
   * - *Partition signed off*
     - dgm_pipe
     - GDS, SIGNOFF PASS
     - +114
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 2,389.5 (64.9%)
   * - *Top after the root-mux move, second whole sign-off*
     - dgm_top
     - GDS, sign-off FAIL (listed items; DRC and LVS pass on the restreamed GDS)
     - +37.1
     - 0
     - +7.4 (FF, func); -99 (SS, shift)
     - 0
     - 0
     - 7,081.6 own cells
   * - *Both levels signed off*
     - dgm_pipe
     - GDS, SIGNOFF PASS
     - +106.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 2,370.0 (64.5%)
   * - *Both levels signed off*
     - dgm_top
     - GDS, SIGNOFF PASS
     - +37.0
     - 0
     - +9.3 (FF, func); +8.8 (SS, shift)
     - 0
     - 0
     - 8,007.2 own cells (73.6% with partitions)
   * - *Own clock trunk of the top*
     - dgm_top
     - GDS, SIGNOFF PASS
     - +43.1
     - 0
     - +7.3 (FF, func); +6.8 (FF, shift)
     - 0
     - 0
     - 7,919.5 own cells (73.5% with partitions)
   * - *Denser M7 straps for a sparser chip grid* (not taken)
     - dgm_top
     - GDS, IR check alone
     - +21.7 (finish report); flat -4.6
     - 0
     - +9.2 (finish report); flat +0.9 (FF)
     - 0
     - not run
     - not recorded
   * - *M7 straps over the batch SRAM column* (not taken)
     - dgm_top
     - GDS, SIGNOFF PASS; flat check FAIL
     - +36.3; flat -1.8
     - 0
     - +5.8 (FF, func)
     - 0
     - 0
     - 8,229.2 own cells (74.0% with partitions)
   * - *Clean rebuild of both levels*
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +106.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 2,370.0 (64.5%)
   * - *Clean rebuild of both levels*
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +43.1
     - 0
     - +7.3 (FF, func); +6.8 (FF, shift)
     - 0
     - 0
     - 7,919.5 own cells (73.5% with partitions)
   * - *Hand-off views of release 1.1* (release run)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +106.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 2,370.0 (64.5%)
   * - *Hand-off views of release 1.1* (release run)
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +38.1
     - 0
     - +7.5 (FF, func); +7.5 (FF, shift)
     - 0
     - 0
     - 8,086.0 own cells (73.8% with partitions)
   * - *Spare cells and ECO rehearsal of release 1.2* (clusters held in the port strip)
     - dgm_top
     - clock tree, stopped
     - -232.4
     - -2,653.0
     - -15.3 (FF)
     - -
     - -
     - -
   * - *Spare cells and ECO rehearsal of release 1.2* (type bits slow in the partition)
     - dgm_top
     - route, stopped
     - +39.7 (flow)
     - 0
     - -14.4 (FF, flow)
     - 0
     - 0
     - -
   * - *Spare cells and ECO rehearsal of release 1.2* (record run)
     - dgm_pipe
     - GDS, SIGNOFF PASS, record
     - +82.8
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 2,424.1 (65.4%)
   * - *Spare cells and ECO rehearsal of release 1.2* (record run)
     - dgm_top
     - GDS, SIGNOFF PASS, record
     - +67.6
     - 0
     - +9.0 (FF, func); +9.0 (FF, shift)
     - 0
     - 0
     - 8,248.2 own cells (73.6% with partitions)
   * - *Spare cells and ECO rehearsal of release 1.2* (rehearsal record run)
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, record, frozen
     - +82.8
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 2,424.1 (the same cells)
   * - *Spare cells and ECO rehearsal of release 1.2* (rehearsal record run)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, record, frozen
     - +67.6
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 8,248.2 (the same cells)
   * - *Spare cells and ECO rehearsal of release 1.2* (release run)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +82.8
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 2,424.1 (65.4%)
   * - *Spare cells and ECO rehearsal of release 1.2* (release run)
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +67.6
     - 0
     - +9.0 (FF, func); +9.0 (FF, shift)
     - 0
     - 0
     - 8,248.2 own cells (73.6% with partitions)
   * - *Spare cells and ECO rehearsal of release 1.2* (rehearsal run on the third release run's build)
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, frozen
     - +82.8
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 2,424.1 (the same cells)
   * - *Spare cells and ECO rehearsal of release 1.2* (rehearsal run on the third release run's build)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen
     - +67.6
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 8,248.2 (the same cells)
   * - *Hold cells of release 1.3* (first release run, 1675107)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +97.1
     - 0
     - +9.1 (FF, func); +9.1 (FF, shift)
     - 0
     - 0
     - 2,357.8 (63.9%)
   * - *Hold cells of release 1.3* (first release run, 1675107)
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +64.6
     - 0
     - +8.7 (FF, func); +8.7 (FF, shift)
     - 0
     - 0
     - 7,375.7 own cells
   * - *Hold cells of release 1.3* (release run, c2203db)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +97.6
     - 0
     - +9.4 (FF, func); +9.4 (FF, shift)
     - 0
     - 0
     - 2,353.9 (63.8%)
   * - *Hold cells of release 1.3* (release run, c2203db)
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +78.1
     - 0
     - +7.7 (FF, func); +7.7 (FF, shift)
     - 0
     - 0
     - 7,284.9 own cells
   * - *Hold cells of release 1.3* (rehearsal run on the third release run's build)
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, frozen
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (the same cells)
   * - *Hold cells of release 1.3* (rehearsal run on the third release run's build)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen
     - +78.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 7,284.9 (the same cells)
   * - *ECO rehearsal on every clock of the top*
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, frozen
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (the same cells)
   * - *ECO rehearsal on every clock of the top*
     - dgm_top_eco
     - GDS, SIGNOFF FAIL on record only, frozen
     - +88.0 (flat)
     - 0
     - +8.8 (FF, flat)
     - 0
     - 0
     - the base's cells
   * - *Forwarded ring clock and spare flops of release 1.4* (development build, 0f6f79a)
     - dgm_top
     - GDS, SIGNOFF PASS, record written
     - +98.2
     - 0
     - +8.7 (FF, func); +8.7 (FF, shift)
     - 0
     - 0
     - 7,227.9 own cells
   * - *Forwarded ring clock and spare flops of release 1.4* (rehearsal on the development build)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen, record written
     - +98.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - the base's cells
   * - *Forwarded ring clock and spare flops of release 1.4* (first release run, f5de2cf)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (63.8%)
   * - *Forwarded ring clock and spare flops of release 1.4* (first release run, f5de2cf)
     - dgm_top
     - GDS, SIGNOFF FAIL (record, faults)
     - +58.7
     - 0
     - +3.9
     - 0
     - 0
     - 7,286.0 own cells
   * - *Forwarded ring clock and spare flops of release 1.4* (development build, a4abf1b)
     - dgm_top
     - GDS, SIGNOFF PASS, record written
     - +74.9
     - 0
     - +8.0 (FF, func); +8.0 (FF, shift)
     - 0
     - 0
     - 7,284.3 own cells
   * - *Forwarded ring clock and spare flops of release 1.4* (rehearsal on the development build of a4abf1b)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen, record written
     - +74.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - the base's cells
   * - *Forwarded ring clock and spare flops of release 1.4* (second release run, 0b2a214)
     - dgm_top
     - GDS, SIGNOFF FAIL (faults: no disk space for its copies)
     - +74.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,284.3 own cells
   * - *Forwarded ring clock and spare flops of release 1.4* (third release run, 0b2a214)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (63.8%)
   * - *Forwarded ring clock and spare flops of release 1.4* (third release run, 0b2a214)
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +74.9
     - 0
     - +8.0 (FF, func); +8.0 (FF, shift)
     - 0
     - 0
     - 7,284.3 own cells
   * - *Forwarded ring clock and spare flops of release 1.4* (rehearsal run on the third release run's build)
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, frozen
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (the same cells)
   * - *Forwarded ring clock and spare flops of release 1.4* (rehearsal run on the third release run's build)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen
     - +74.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - the base's cells
   * - *Forwarded ring clock and spare flops of release 1.4* (development build, 28e9b42)
     - dgm_top
     - GDS, SIGNOFF PASS, record written
     - +75.6
     - 0
     - +8.8 (FF, func); +8.8 (FF, shift)
     - 0
     - 0
     - 7,283.2 own cells
   * - *Forwarded ring clock and spare flops of release 1.4* (rehearsal on the development build of 4dcfa1c)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen, record written
     - +75.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - the base's cells
   * - *Forwarded ring clock and spare flops of release 1.4* (fourth release run, 4dcfa1c)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (63.8%)
   * - *Forwarded ring clock and spare flops of release 1.4* (fourth release run, 4dcfa1c)
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +75.6
     - 0
     - +8.8 (FF, func); +8.8 (FF, shift)
     - 0
     - 0
     - 7,283.2 own cells
   * - *Forwarded ring clock and spare flops of release 1.4* (rehearsal run on the fourth release run's build)
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, frozen
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (the same cells)
   * - *Forwarded ring clock and spare flops of release 1.4* (rehearsal run on the fourth release run's build)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen
     - +75.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - the base's cells
   * - *Chip M8 straps every 21.6 um* (one M7 pair in the pdn stage)
     - dgm_top
     - GDS, own checks, not signed off
     - +63.7 (flat)
     - 0
     - +10.1 (FF, flat)
     - 0
     - 0
     - placement moved
   * - *Chip M8 straps every 21.6 um* (two M7 pairs in the pdn stage)
     - dgm_top
     - GDS, own checks, not signed off
     - +81.9 (flat)
     - 0
     - +10.1 (FF, flat)
     - 0
     - 0
     - placement moved
   * - *Chip M8 straps every 21.6 um* (two pairs after placement, trunk rules tried)
     - dgm_top
     - GDS, own checks
     - +65.7 to +66.7 (flat)
     - 0
     - +10.0 to +10.1 (FF, flat)
     - 0
     - 0
     - 1.4 placement
   * - *Chip M8 straps every 21.6 um* (development build, c44d33d)
     - dgm_top
     - GDS, SIGNOFF PASS, record written
     - +72.8
     - 0
     - +7.5 (FF, func); +7.5 (FF, shift)
     - 0
     - 0
     - 7,212.9 own cells
   * - *Chip M8 straps every 21.6 um* (rehearsal on the development build of 3be77fb)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen, record written
     - +72.8
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - the base's cells
   * - *Chip M8 straps every 21.6 um* (release run, 736a952)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (63.8%)
   * - *Chip M8 straps every 21.6 um* (release run, 736a952)
     - dgm_top
     - GDS, SIGNOFF PASS, release
     - +72.8
     - 0
     - +7.5 (FF, func); +7.5 (FF, shift)
     - 0
     - 0
     - 7,212.9 own cells
   * - *Chip M8 straps every 21.6 um* (rehearsal run on the release run's build)
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, frozen
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (the same cells)
   * - *Chip M8 straps every 21.6 um* (rehearsal run on the release run's build)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen
     - +72.8
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - the base's cells
   * - *Resets of release 1.6* (development build, 83abd67, the two RTL mends)
     - dgm_top
     - GDS, own checks (spares failed at 21.65 um)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - *Resets of release 1.6* (development build, 70e8f2f, a third spare flop a point)
     - dgm_top
     - GDS, sign-off stopped after the review's T1
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - *Resets of release 1.6* (development build, 06c1d82, three-edge link reset)
     - dgm_top
     - GDS, SIGNOFF FAIL (faults: phase model, scan balance)
     - +81.7
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 7,236.3 own cells
   * - *Resets of release 1.6* (development build, ca70755, chains within one flop)
     - dgm_top
     - GDS, SIGNOFF PASS, record
     - +105.7
     - 0
     - +8.3 (FF, func); +8.3 (FF, shift)
     - 0
     - 0
     - 7,242.1 own cells
   * - *Resets of release 1.6* (first release run, 2bbf371)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9
   * - *Resets of release 1.6* (first release run, 2bbf371)
     - dgm_top
     - GDS, SIGNOFF PASS, release; worst-phase check failed by 0.0001 points
     - +105.7
     - 0
     - +8.3 (FF, func); +8.3 (FF, shift)
     - 0
     - 0
     - 7,242.1 own cells
   * - *Resets of release 1.6* (second release run, 8f46623)
     - dgm_top
     - GDS, SIGNOFF PASS, release; stopped before the hand-off ended
     - +105.7
     - 0
     - +8.3 (FF, func); +8.3 (FF, shift)
     - 0
     - 0
     - 7,242.1 own cells
   * - *Resets of release 1.6* (third release run, 7de8fb4)
     - dgm_top
     - GDS, SIGNOFF PASS, release; hand-off wrapper check failed on apb_presetn
     - +105.7
     - 0
     - +8.3 (FF, func); +8.3 (FF, shift)
     - 0
     - 0
     - 7,242.1 own cells
   * - *Resets of release 1.6* (fourth release run, 395623b: release 1.6)
     - dgm_pipe
     - GDS, SIGNOFF PASS, release; hand-off checks passed
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9
   * - *Resets of release 1.6* (fourth release run, 395623b: release 1.6)
     - dgm_top
     - GDS, SIGNOFF PASS, release; hand-off checks passed
     - +105.7
     - 0
     - +8.3 (FF, func); +8.3 (FF, shift)
     - 0
     - 0
     - 7,242.1 own cells
   * - *Resets of release 1.6* (rehearsal on the development build of 6ca5efe)
     - dgm_pipe_eco
     - GDS, SIGNOFF PASS, frozen
     - +97.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 2,353.9 (the same cells)
   * - *Resets of release 1.6* (rehearsal on the development build of 6ca5efe)
     - dgm_top_eco
     - GDS, SIGNOFF PASS, frozen
     - +105.7
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - the base's cells

The bench runs that decided something are recorded in
*Filter throughput in the sustained workload*, and the own checks on the
routed top in *Own clock, crossing and flat checks on the routed top*.
Each own check was seen to fail on a damaged input in *Own checks on damaged
inputs*. The hand-off views and their timing in a fresh session are recorded in
*Hand-off views and the new-user timing check*. The signed-off figures of
release 1.0 come from *Clean rebuild of both levels*, those of release 1.1,
with the traced and mended hand-off views, from *Hand-off views of release
1.1*, those of release 1.2, with the spare cells and the ECO rehearsals,
from *Spare cells and ECO rehearsal of release 1.2*, and those of release 1.3,
with the hold cells by class, from *Hold cells of release 1.3*. The views were
then written as the sign-off reads gates with tied inputs and the reset
synchronizers, and held to their stated margins with no tolerance, on the
layouts of release 1.3 (*Timing views within their stated margins*, no stage
laid out again). The top's
rehearsal with a new register on every clock is recorded in *ECO rehearsal on
every clock of the top*, and the forwarded ring clock, the spare flops on
every clock, the release runs of release 1.4 and their rehearsal in
*Forwarded ring clock and spare flops of release 1.4*, and the grid for a
21.6 um chip grid, release 1.5's run and its rehearsal in *Chip M8 straps
every 21.6 um*. The reset mends of release 1.6, its four release runs and its
rehearsal are recorded in *Resets of release 1.6*. The bench of the partition at its own ports,
added after release 1.6, is recorded in *Partition bench at its own ports*.
