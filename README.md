# Elderberry-IRC node

`irc_node` is the interference-whitening node of a 64-antenna massive-MIMO
uplink chip: one hard macro in ASAP7, placed 64 times as four chains of sixteen.
Each node serves four antennas of one four-layer group. On reference-signal
symbols it subtracts the channel estimator's reconstruction from its stored
samples, projects the residual onto the four layers and adds it into the chain;
the tail node accumulates the 4x4 covariance of the chain sum per subband for
the root. On data symbols the node projects its samples, applies the whitening
factor broadcast by the root and adds the result into the chain. It runs at
1.0 GHz at the SS corner and takes one resource element every 8 cycles.

![Routed node of the final database: PRJ, FAC and SMP along the north edge, COV0 and COV1 on the east edge, standard cells shaded by density, and the port groups on each side](runs/routed.png)

The final database: `make signoff THREADS=12` from an empty build folder in a clean clone at commit 54d8527 through the ECO stage, with the threshold-voltage stage, finish, views and checks resumed in the same folder at 669eeed (`runs/chain-lead.rst`).

**Status.** The design holds seven RTL repairs (D1 to D7 of the design
review), each with a directed run that fails before it (`runs/repairs.rst`,
`tb/directed_runs`). Its `chain_out` launch is built from SLVT cells with
strong port buffers, and the `chain_in` leads in the constraints are 62, 68
and 70 ps at SS, TT and FF (`runs/chain-lead.rst`). The die is
195.912 x 163.62 um, against 195.264 x 163.08 um for release 1.0.1, and the
pins moved with it (`ring_clk` at 30.30 um from the west edge against 30.20).
On this database `make chain-window` passes at SS, TT and FF (SS setup
20.9 ps), and sign-off passes every check but the power goal (34.55 mW
against 32.8), which stays open as listed, so the design is **not signed
off**. The run of `make signoff` at 669eeed reported SIGNOFF FAIL only
because the pending row of the earlier setup miss had nothing left under it;
the row was removed at a0e7d21, and `signoff run --record` on the same
database then gave **SIGNOFF OPEN** (27 passed, the power goal open). The layout did not come from one run from an
empty folder at the final commit: the run at 54d8527 missed sign-off's setup
by 0.1 ps on one clock-gate enable, and the fix (ba6e9da, 669eeed) changed the
threshold-voltage stage only, which was resumed in the same folder. `signoff run --release` was started on the final
database but had not ended when this was written; it cannot pass, since its
bars allow nothing open and the power goal is. The power
grid keeps M5 straps, listed open against power on M8 and M9 alone. Release
1.0.1 (commit bab6223, `runs/release.rst`) is the last design that gave
SIGNOFF PASS. No ECO script or metal patch became unused with this layout.

## Targets and results

Every figure comes from that database: sign-off's own checks of the run at 669eeed, or the
project's check named in the last column, run by the same target on the same
database. Placement figures come from the flow reports of the run from the
empty folder.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup WNS | 0 ps at 1.0 GHz, 5% OCV, 30 ps uncertainty | +1.9 ps (`u_cov.write_data[251]`); TT +100.3, FF +141.7 | sign-off `slack` |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | +9.9 ps at SS, +3.2 at TT, +1.1 at FF (`u_contrib.g_entry[5].u_tag.q[29]`) | sign-off `slack` |
| `chain_out` from the clock pin | 650 ps outside, 10 fF | setup +12.4 ps at SS | sign-off `slack` |
| Scan shift | setup and hold at 10 ns, `chain_out` timed from the clock pin | setup +845.7 ps at SS, hold +1.1 ps at FF | sign-off `slack` |
| Port registers to the mean clock arrival | 50 ps | 43.4 ps at SS, 33.5 at TT, 28.1 at FF (566 port registers) | sign-off `clocks` |
| Clock-pin slew | 60 ps at TT | 45.5 ps (12,066 clock pins) | sign-off `clocks` |
| `chain_in` window | hold met at SS, TT and FF, setup at SS at least 10 ps, the constraints' leads at least the derived ones | passes: SS setup 20.9 ps; hold +82.4, +30.8, +6.4 ps; leads derived 59.4, 63.1, 66.7 ps against 62, 68, 70 | `checks/chain_in_window.tcl` |
| Throughput | at most 10.9 cycles per element | 8.000 (workload run) | sign-off `bench` |
| Chain and broadcast latency | 4 and 3 cycles | 4 and 3 in every bench run | sign-off `bench` |
| Placed cells | about 66,000 (plan revised after the second pass) | 62,632 at global placement; 74,072 routed with clock and hold buffers; 58,711 without buffers and ties | flow reports; sign-off `size` |
| Outline | 1.2:1, 54% starting utilization, die at most 32,200 um2 | 193.8 x 161.5 um core (1.200), die 32,055 um2; 54.4% at global placement, 54.6% with the scan chains stitched | flow reports; sign-off `goals` |
| Routed utilization | | 60.4% of the core | `checks/utilization.py` |
| SLVT share | at most 32% of cells | 9.5% of 74,072 cells | `checks/slvt_share.py` |
| Static IR drop | at most 3% per rail | 2.20% on VDD (15.4 mV), 2.19% on VSS, with 3 mW a SRAM | sign-off `ir` |
| Idle power | at most 15% of full load | 12.1% (2.228 of 18.428 mW) | `make power-ratios`, TT, extracted wires |
| Partial-load power | at most 45% of full load | 35.2% (6.491 mW) | as above |
| Full-load power at SS, 3 mW a SRAM | | 32.76 mW (standard cells 16.89 mW) | as above, at SS |
| Full-load power at TT, sign-off | goal 32.8 mW | **open**: 34.55 mW (workload run) | sign-off `power`, `goals` |
| Mutants | 26 of 30, 14 of 20 in control | 90% of all and 90% in control; survivors listed in `runs/mutants.rst` | sign-off `mutants` |
| Coverage | 90% of lines and branches | 97.56% of lines, 97.0% of branches | sign-off `coverage` |
| DRC, LVS, routing | no marker beyond a stock block's | pass (0 router violations, 0 open nets) | sign-off `drc`, `lvs`, `routing` |
| Scan | every chain flushes | 9 chains pass on the final netlist | `checks/scan_shift/run.sh` |
| Four-state reset | no unknown control output | passes | `checks/four_state/run.sh` |
| Timing views | no arc kinder than the block's derated timing | every port arc of the early and late Liberty at SS, TT and FF equal to the block's derated timing (within 0.01 ps), 88 items | `make check-views` |
| Chain hop, flat | hold and setup met with 25 ps between the `clk` pins and 10 fF on the hop | hold +17.9 ps at FF, +44.1 at TT, +93.7 at SS; setup +373.3 ps at SS with 300 ps of wire; with the next node's pin alone, hold +13.3 ps at FF (at least -0.3) | `make check-hop-flat` |
| Chain hop on the views | met as flat, never kinder than flat | hold +15.7 ps at FF at 10 fF, 0.9 to 5.0 ps harsher than flat on all 16 hops | `make check-hop`, `make check-hop-agreement` |
| CI time | about 20 minutes | 18.4 minutes (1106 s), 13 of 13 steps passing, in a clean clone with an empty HOME | `.ci/run` on 54d8527 |
| Block sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks passed, `goals` open on `power_mw` (listed in `signoff/pending`); not signed off. The run of `make signoff` at 669eeed gave SIGNOFF FAIL on its stale pending row alone | sign-off, `--record`, at a0e7d21 on the database of 669eeed |

The power figures rest on typical-only SRAM views and are estimates for the
macros; the ratios count standard cells only.

Open or weak:

- The power goal of 32.8 mW at TT is open at 34.56 mW: the release 1.1
  clock-tree power changes were taken out of this layout
  (`runs/power-recovery.rst`), and the goal stands in `signoff/pending`.
- The final margins are small: setup +1.9 ps at SS, hold +1.1 ps at FF.
- No single uninterrupted run from an empty folder at the final commit built
  the result: the run at 54d8527 built every stage, and the threshold-voltage
  stage, finish, views, sign-off and the checks ran again at 669eeed in the
  same folder (`runs/chain-lead.rst`).
- The threshold-voltage stage makes `clkbuf_1_1_0_clk`, which drives half of
  the tree, one threshold voltage slower to delay one clock gate's capture
  clock; the stage judges that at SS and FF, and TT rests on sign-off alone.
- The views hold single setup and hold figures taken at the harshest input
  edge, so they read a hop up to 5.0 ps harsher than the flat netlists. The
  reset inputs keep the model's arcs, which stand for the one-cycle bounds of
  their synchronizers, and `make check-views` lists them as not compared.
  That check times the arcs with the same procedure as the views session; the
  flat hop is the independent reference (`runs/hop-views.rst`).
- Clock cells made one threshold voltage slower than the tree built them, as
  deliberate delays that the threshold-voltage stage and sign-off check: the
  gated-clock buffer above the head of scan chain 0, two threshold voltages
  slower (`runs/repairs.rst`).
- The power grid's M5 straps are listed open (`signoff/pending`).
- Sign-off's bench, coverage and mutants judge the package's FOLD of 8 alone.
  FOLD 7, 9 and 10 run only in `make bench-folds`, which sign-off's mutants do
  not use; one sign-off run of bench, coverage and mutants in a FOLD 7 copy
  is recorded in `runs/mutants.rst`. The layout is built at 8 only.
- Weaknesses of the repairs' directed runs are listed in `runs/repairs.rst`.
  Mutant survivors are listed in `runs/mutants.rst`; SRAM timing and power
  rest on typical-only views; no chip-level placement has used the
  integration notes yet.

The runs are listed in `runs/runs.rst`. The FOLD trial (`runs/fold-trial.rst`)
kept FOLD = 8, the smallest netlist of the four values allowed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact Python reference model and the generator of the bench cases |
| `tb/` | self-checking testbench, the clock-gate monitor bound into it by the local and CI runs, and simulation models of the SRAM macros and the clock gate |
| `tests/cases/` | generated bench cases (committed with their generator) and bad inputs of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift`, and the `chain_in` minimum delays of `func` in a file of their own |
| `flow/` | OpenROAD Tcl stages and Python-on-OpenDB scripts: synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, threshold-voltage swaps, finish, views, layout picture |
| `checks/` | the project's own checks: four-state reset, scan shift, power reports and ratios, SLVT share, utilization, `chain_in` window, views read-back, chain hop on the views and on two flat netlists; the worst-path excerpts |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records, the layout picture, power excerpts and sign-off's worst paths |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), and
OpenROAD, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus
Verilog 13, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts read in place from
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command): model self-checks, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the bench with the clock-gate monitor, the bench at FOLD 7, 9 and 10 and its bad input, four-state reset, flow through global placement with its checks, `signoff run --early`, the floorplan check and the power checks on their bad inputs |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make vt-swap`, `make finish` | the flow up to each stage; each stage saves a database under `build/irc_node/` and is redone only when its inputs' content changes. The ECO stage repairs and routes the routed database again on its extracted wires; the threshold-voltage stage then changes only threshold voltages on the ECO's extracted wires, with no routing, and `make finish` reads its database |
| `make signoff` | the whole flow and the views, then `signoff run signoff/irc_node.toml --record` (which writes `runs/signoff.csv`), sign-off's worst setup path at SS and hold path at FF in `runs/paths`, every project check below, the power excerpts in `runs/power` and the layout picture; each check runs even when an earlier one fails |
| `make views` | hand-off views: GDS, LEF abstract, netlist, the SDC of each mode, SPEF for SS, TT and FF, and an early (hold, `read_liberty -min`) and a late (setup, `-max`) Liberty a corner that carry the block's derated arcs; each corner's model and arcs are written in sessions of their own |
| `make check-views`, `make check-views-bad` | the views read back against the RTL ports, pin sides and layers, the routed outline, and every port arc against the block's derated timing on the routed database at each corner; the bad target shows the check failing on an abstract with two pins swapped and on the nominal models |
| `make check-hop`, `make check-hop-bad` | two nodes joined by their chain, broadcast and ring ports, timed on the views with 25 ps of skew between their `clk` pins either way, the chain hop at 10 fF and with the next node's pin alone: setup at SS, hold at SS, TT and FF; the bad target shows it failing at 150 ps |
| `make check-hop-flat`, `make check-hop-flat-bad`, `make check-hop-flat-pin-bad` | the same hop on two copies of the final netlist, each with its extracted wires, with the block's derates, uncertainty and reconvergence credit: the reference for the hop, with the chain hop on the next node's pin alone held to -0.3 ps of hold at FF; the bad targets show it failing at 150 ps of skew and with a bare-pin floor of 100 ps |
| `make check-hop-agreement`, `make check-hop-agreement-bad` | the views must read every hop at least as harsh as the flat netlists and at most 20 ps harsher; the bad target shows the nominal models failing it |
| `make chain-window`, `make chain-window-bad` | the `chain_in` window at SS, TT and FF on the final database: the leads derived from the built tree against the constraints', and setup and hold; the bad target shows it failing on leads kinder than the derived ones |
| `make power-ratios`, `make power-ratios-bad` | the three power workloads on the final netlist, their reports at TT and the two ratios, then full load at SS with 3 mW a SRAM; `POWER_EXCERPTS=runs/power` rewrites the committed excerpts |
| `make power-breakdown` | after `make power-ratios`: the full-load run's power of every cell, summed by unit, class, clock gate and register bank, with held clock edges and multiplier operand toggles |
| `make power-estimate ESTIMATE_DB=...` | the same on a placed or clock-tree database with placement estimates, to judge a change before routing |
| `make bench-folds`, `make bench-folds-bad` | every local bench run at FOLD 7, 9 and 10 (`tb/run_fold.sh`), each on a copy of the sources with the package constant changed and the cases generated for it; the bad target widens the slot slice of the covariance split flag by one bit at FOLD 7 and must fail on a mismatch |
| `make booth-extremes`, `make booth-extremes-bad` | the projection multiplier at coefficients -2048 and 2047 for every residual, and the check failing with the negate input cut |
| `make picture` | the layout picture `runs/routed.png` from the final database |
| `tb/run_local.sh [run]` | the bench runs locally with Verilator |
| `python3 model/generate_cases.py` | regenerates the bench cases from the model |

The design has one level. Flat timing across two copies, the hop between
adjacent nodes of the chip, is `make check-hop-flat`.
