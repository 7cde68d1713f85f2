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

The final database of the repaired design: `make signoff` from an empty build folder at commit f84b0b8, closed by the threshold-voltage stage of commit 443c7de (`runs/repairs.rst`).

**Status.** The design holds seven RTL repairs (D1 to D7 of the design
review), each with a directed run that fails before it (`runs/repairs.rst`,
`tb/directed_runs`), the floorplan check that reads routed wires and holds the
grid to its stated layers, and the clock tree of release 1.0.1. Its layout was
built by `make signoff THREADS=8` from an empty folder at f84b0b8, resumed
after two flow fixes (84e6c2e, 7c9b69e), and closed by a change of the
threshold-voltage stage (443c7de) with the run resumed from that stage in a
copy of the same folder. Sign-off on that database, run again at b5890aa once
two pending rows no longer applied, gives **SIGNOFF OPEN**: every check
passes and the power goal (34.43 mW against 32.8) stays open as listed. It is
therefore **not signed off**. Of the project's own checks, `make chain-window`
fails on its 10 ps setup margin at SS (2.8 ps); every other passes.
`signoff run --release` was not run, since its bars allow nothing open. The
power grid keeps M5 straps, listed open against power on M8 and M9 alone.
Release 1.0.1 (commit bab6223, `runs/release.rst`) is the last design that
gave SIGNOFF PASS.

## Targets and results

Every figure comes from that run on the database closed at 443c7de: sign-off's
own checks, or the project's check named in the last column, run by the same
target on the same database. Placement figures come from the flow reports of
the run from the empty folder.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup WNS | 0 ps at 1.0 GHz, 5% OCV, 30 ps uncertainty | +2.8 ps (`chain_in_valid`); TT +92.4, FF +138.2 | sign-off `slack` |
| Hold at SS, TT and FF | 0 ps, 8 ps uncertainty | +16.2 ps at SS, +9.4 at TT, +1.1 at FF (`chain_in_data[11]`) | sign-off `slack` |
| `chain_out` from the clock pin | 650 ps outside, 10 fF | setup +6.0 ps at SS | sign-off `slack` |
| Scan shift | setup and hold at 10 ns, `chain_out` timed from the clock pin | setup +847.6 ps at SS, hold +1.2 ps at FF | sign-off `slack` |
| Port registers to the mean clock arrival | 50 ps | 41.3 ps at SS, 33.3 at TT, 30.0 at FF (566 port registers) | sign-off `clocks` |
| Clock-pin slew | 60 ps at TT | 47.1 ps (12,066 clock pins) | sign-off `clocks` |
| `chain_in` window | hold met at SS, TT and FF, setup at SS at least 10 ps, the constraints' leads at least the derived ones | **missed**: SS setup 2.8 ps; hold +100.4, +39.9, +1.1 ps; leads derived 60.8, 72.1, 82.7 ps against 62, 74, 84 | `checks/chain_in_window.tcl` |
| Throughput | at most 10.9 cycles per element | 8.000 (workload run) | sign-off `bench` |
| Chain and broadcast latency | 4 and 3 cycles | 4 and 3 in every bench run | sign-off `bench` |
| Placed cells | about 66,000 (plan revised after the second pass) | 62,632 at global placement; 73,999 routed with clock and hold buffers; 58,711 without buffers and ties | flow reports; sign-off `size` |
| Outline | 1.2:1, 54% starting utilization, die at most 32,200 um2 | 193.8 x 161.5 um core (1.200), die 32,055 um2; 54.4% at global placement, 54.6% with the scan chains stitched | flow reports; sign-off `goals` |
| Routed utilization | | 60.4% of the core | `checks/utilization.py` |
| SLVT share | at most 32% of cells | 9.1% of 73,999 cells | `checks/slvt_share.py` |
| Static IR drop | at most 3% per rail | 2.21% on VDD (15.5 mV), 2.20% on VSS, with 3 mW a SRAM | sign-off `ir` |
| Idle power | at most 15% of full load | 11.8% (2.161 of 18.308 mW) | `make power-ratios`, TT, extracted wires |
| Partial-load power | at most 45% of full load | 35.0% (6.411 mW) | as above |
| Full-load power at SS, 3 mW a SRAM | | 32.61 mW (standard cells 16.74 mW) | as above, at SS |
| Full-load power at TT, sign-off | goal 32.8 mW | **open**: 34.43 mW (workload run) | sign-off `power`, `goals` |
| Mutants | 26 of 30, 14 of 20 in control | 90% of all and 90% in control; survivors listed in `runs/mutants.rst` | sign-off `mutants` |
| Coverage | 90% of lines and branches | 97.56% of lines, 97.0% of branches | sign-off `coverage` |
| DRC, LVS, routing | no marker beyond a stock block's | pass (0 router violations, 0 open nets) | sign-off `drc`, `lvs`, `routing` |
| Scan | every chain flushes | 9 chains pass on the final netlist | `checks/scan_shift/run.sh` |
| Four-state reset | no unknown control output | passes | `checks/four_state/run.sh` |
| Timing views | no arc kinder than the block's derated timing | every port arc of the early and late Liberty at SS, TT and FF equal to the block's derated timing (within 0.01 ps), 88 items | `make check-views` |
| Chain hop, flat | hold and setup met with 25 ps between the `clk` pins and 10 fF on the hop | hold +12.7 ps at FF, +54.7 at TT, +122.5 at SS; setup +340.6 ps at SS with 300 ps of wire; with the next node's pin alone, reported only: hold -1.6 ps at FF | `make check-hop-flat` |
| Chain hop on the views | met as flat, never kinder than flat | hold +7.0 ps at FF, 1.0 to 15.3 ps harsher than flat on all 16 hops | `make check-hop`, `make check-hop-agreement` |
| CI time | about 20 minutes | 11.9 minutes (711 s), 11 of 11 steps passing, in a clean clone with an empty HOME | `.ci/run` on b5890aa |
| Block sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks passed, `goals` open on `power_mw` (listed in `signoff/pending`); not signed off | sign-off, `--record`, at b5890aa |

The power figures rest on typical-only SRAM views and are estimates for the
macros; the ratios count standard cells only.

Open or weak:

- The power goal of 32.8 mW at TT is open at 34.43 mW: the release 1.1
  clock-tree power changes were taken out of this layout
  (`runs/power-recovery.rst`), and the goal stands in `signoff/pending`.
- `make chain-window` misses its 10 ps setup margin at SS (2.8 ps). The
  registers' windows of SS setup and FF hold together run from 4.3 ps, so
  only smaller leads in the constraints can widen them, paid for with
  `chain_out` setup (+6.0 ps now); the leads enter the flow at the clock-tree
  stage, so that needs a new layout from there.
- The final margins are small: setup +2.8 ps at SS, hold +1.1 ps at FF,
  `chain_out` setup +6.0 ps, and the `chain_in` leads in the constraints stand
  1.2 to 1.9 ps over the derived ones.
- The comment above the leads in the `chain_in` constraints still gives
  release 1.0.1's derived leads; the file is an input of the clock-tree stage,
  so its text changes with the next layout.
- This layout was built in a folder that a run from empty began, resumed three
  times after flow changes whose stages came later than every stage kept; no
  single uninterrupted run from empty has built it.
- A chain hop with the next node's pin alone, and no wire, misses hold at FF by
  1.6 ps in the flat check (reported only); the integration notes require
  10 fF on every chain hop, which carries 14.3 ps of hold at FF.
- The views hold single setup and hold figures taken at the harshest input
  edge, so they read a hop up to 15.3 ps harsher than the flat netlists. The
  reset inputs keep the model's arcs, which stand for the one-cycle bounds of
  their synchronizers, and `make check-views` lists them as not compared.
  That check times the arcs with the same procedure as the views session; the
  flat hop is the independent reference (`runs/hop-views.rst`).
- Clock cells made one threshold voltage slower than the tree built them, as
  deliberate delays that the threshold-voltage stage and sign-off check: the
  `chain_out` launch (one delay cell and both branch buffers), a leaf of the
  covariance sum clock, and the leaf and the buffer above the head of scan
  chain 0 (`runs/repairs.rst`).
- The power grid's M5 straps are listed open (`signoff/pending`).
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
| `make ci` | the CI checks (the test command): model self-checks, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the bench with the clock-gate monitor, four-state reset, flow through global placement with its checks, `signoff run --early`, the floorplan check and the power checks on their bad inputs |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make vt-swap`, `make finish` | the flow up to each stage; each stage saves a database under `build/irc_node/` and is redone only when its inputs' content changes. The ECO stage repairs and routes the routed database again on its extracted wires; the threshold-voltage stage then changes only threshold voltages on the ECO's extracted wires, with no routing, and `make finish` reads its database |
| `make signoff` | the whole flow and the views, then `signoff run signoff/irc_node.toml --record` (which writes `runs/signoff.csv`), sign-off's worst setup path at SS and hold path at FF in `runs/paths`, every project check below, the power excerpts in `runs/power` and the layout picture; each check runs even when an earlier one fails |
| `make views` | hand-off views: GDS, LEF abstract, netlist, the SDC of each mode, SPEF for SS, TT and FF, and an early (hold, `read_liberty -min`) and a late (setup, `-max`) Liberty a corner that carry the block's derated arcs; each corner's model and arcs are written in sessions of their own |
| `make check-views`, `make check-views-bad` | the views read back against the RTL ports, pin sides and layers, the routed outline, and every port arc against the block's derated timing on the routed database at each corner; the bad target shows the check failing on an abstract with two pins swapped and on the nominal models |
| `make check-hop`, `make check-hop-bad` | two nodes joined by their chain, broadcast and ring ports, timed on the views with 25 ps of skew between their `clk` pins either way, the chain hop at 10 fF and with the next node's pin alone: setup at SS, hold at SS, TT and FF; the bad target shows it failing at 150 ps |
| `make check-hop-flat`, `make check-hop-flat-bad` | the same hop on two copies of the final netlist, each with its extracted wires, with the block's derates, uncertainty and reconvergence credit: the reference for the hop; the bad target shows it failing at 150 ps |
| `make check-hop-agreement`, `make check-hop-agreement-bad` | the views must read every hop at least as harsh as the flat netlists and at most 20 ps harsher; the bad target shows the nominal models failing it |
| `make chain-window`, `make chain-window-bad` | the `chain_in` window at SS, TT and FF on the final database: the leads derived from the built tree against the constraints', and setup and hold; the bad target shows it failing on leads kinder than the derived ones |
| `make power-ratios`, `make power-ratios-bad` | the three power workloads on the final netlist, their reports at TT and the two ratios, then full load at SS with 3 mW a SRAM; `POWER_EXCERPTS=runs/power` rewrites the committed excerpts |
| `make power-breakdown` | after `make power-ratios`: the full-load run's power of every cell, summed by unit, class, clock gate and register bank, with held clock edges and multiplier operand toggles |
| `make power-estimate ESTIMATE_DB=...` | the same on a placed or clock-tree database with placement estimates, to judge a change before routing |
| `make booth-extremes`, `make booth-extremes-bad` | the projection multiplier at coefficients -2048 and 2047 for every residual, and the check failing with the negate input cut |
| `make picture` | the layout picture `runs/routed.png` from the final database |
| `tb/run_local.sh [run]` | the bench runs locally with Verilator |
| `python3 model/generate_cases.py` | regenerates the bench cases from the model |

The design has one level. Flat timing across two copies, the hop between
adjacent nodes of the chip, is `make check-hop-flat`.
