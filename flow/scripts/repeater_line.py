#!/usr/bin/env python3
"""Times the top's repeated bus lines at SS for the specification's Derived sizes.

Usage, from the project root: python3 flow/scripts/repeater_line.py [folder]
"""
import os
import subprocess
import sys

LIBRARY = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz")
SLICE_PITCH = 60.48
VIA_STACK = 80.0
SLICE_PIN_CAP = 6.8
LAYERS = {"M5": (18.15, 0.1722), "M7": (10.69, 0.2164)}

STA_SCRIPT = """
read_liberty {library}
read_verilog {name}.v
link_design {name}
read_spef {name}.spef
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports in]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 20 [get_ports in]
set_load {output_load} [all_outputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
foreach port [all_outputs] {{
  set output [get_full_name $port]
  regsub o $output l cell
  sta::redirect_string_begin
  report_checks -to $port -fields {{slew input_pin}} -digits 1
  set report [sta::redirect_string_end]
  foreach line [split $report \\n] {{
    if {{[regexp "^\\\\s+(\\[0-9.\\]+)\\\\s+\\[0-9.\\]+\\\\s+(\\[0-9.\\]+)\\\\s+\\[v^\\]\\\\s+$cell/A" $line -> slew time]}} {{
      puts "load $cell $time $slew"
    }}
    if {{[regexp "^\\\\s+(\\[0-9.\\]+)\\\\s+\\[0-9.\\]+\\\\s+(\\[0-9.\\]+)\\\\s+\\[v^\\]\\\\s+$output \\\\(out\\\\)" $line -> slew time]}} {{
      puts "pin $cell $time $slew"
    }}
  }}
}}
"""


def write_line(folder, name, driver, repeater, repeaters, loads, layer, tap=None, load_cap=SLICE_PIN_CAP, step=10.0):
    resistance, capacitance = LAYERS[layer]
    stages = [0.0] + sorted(repeaters)
    verilog = [f"module {name} (in, {', '.join(f'o{i}' for i in range(len(loads)))});", "input in;"]
    verilog += [f"output o{i};" for i in range(len(loads))]
    verilog += [f"wire n{i};" for i in range(len(stages))]
    verilog.append(f"{driver} d0 (.A(in), .Y(n0));")
    nets = []
    for index, start in enumerate(stages):
        last = index == len(stages) - 1
        end = max(loads) if last else stages[index + 1]
        taps = []
        for number, position in enumerate(loads):
            if position >= start and (position < end or last):
                taps.append((position, f"l{number}:A"))
                verilog.append(f"{tap or 'BUFx2_ASAP7_75t_L'} l{number} (.A(n{index}), .Y(o{number}));")
        if not last:
            taps.append((end, f"r{index + 1}:A"))
            verilog.append(f"{repeater} r{index + 1} (.A(n{index}), .Y(n{index + 1}));")
        nets.append((f"n{index}", "d0:Y" if index == 0 else f"r{index}:Y", start, taps))
    verilog.append("endmodule")

    spef = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
            "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, driver_pin, start, taps in nets:
        far = max(position for position, _ in taps)
        count = max(1, round((far - start) / step))
        length = (far - start) / count
        nodes = [f"{net}:{k}" for k in range(count + 1)]
        resistors = [(driver_pin, nodes[0], VIA_STACK)]
        capacitors = []
        for k in range(count):
            resistors.append((nodes[k], nodes[k + 1], resistance * length))
            capacitors += [(nodes[k], capacitance * length / 2), (nodes[k + 1], capacitance * length / 2)]
        for position, pin in taps:
            resistors.append((nodes[round((position - start) / length)], pin, VIA_STACK + 3 * resistance))
            capacitors.append((pin, 0.0 if tap else load_cap))
        spef.append(f"*D_NET {net} {sum(c for _, c in capacitors):.4f}")
        spef += ["*CONN", f"*I {driver_pin} O"] + [f"*I {pin} I" for _, pin in taps] + ["*CAP"]
        spef += [f"{k + 1} {node} {c:.4f}" for k, (node, c) in enumerate(capacitors)]
        spef.append("*RES")
        spef += [f"{k + 1} {a} {b} {r:.4f}" for k, (a, b, r) in enumerate(resistors)]
        spef += ["*END", ""]

    with open(os.path.join(folder, name + ".v"), "w") as out:
        out.write("\n".join(verilog) + "\n")
    with open(os.path.join(folder, name + ".spef"), "w") as out:
        out.write("\n".join(spef))
    with open(os.path.join(folder, name + ".tcl"), "w") as out:
        out.write(STA_SCRIPT.format(library=LIBRARY, name=name, output_load=SLICE_PIN_CAP if tap else 0))


def time_line(folder, name, kind):
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", name + ".tcl"], cwd=folder,
                            capture_output=True, text=True)
    points = [line.split() for line in result.stdout.splitlines() if line.startswith(kind + " ")]
    if result.returncode or not points:
        sys.exit(f"{name}: no timing from sta\n{result.stdout}{result.stderr}")
    return {cell: (float(time), float(slew)) for _, cell, time, slew in points}


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/repeater_line"
    os.makedirs(folder, exist_ok=True)
    cell = "BUFx12f_ASAP7_75t_L"

    # Read-data spine from slice 0 to slice 7. A slice's rd_bus pin carries 6.8 fF in its timing view, most of it
    # the slice's own wire to its input buffer, so each pin is either on the line or behind a tap.
    spine_loads = [1.0] + [hop * SLICE_PITCH + 1.0 for hop in range(1, 8)]
    for tap in (None, "BUFx2_ASAP7_75t_L", "BUFx3_ASAP7_75t_L", "BUFx4f_ASAP7_75t_L"):
        for every in (1, 2, 3):
            repeaters = [hop * SLICE_PITCH + 3.0 for hop in range(1, 7) if hop % every == 0]
            name = f"spine_every_{every}_{tap or 'untapped'}"
            write_line(folder, name, cell, cell, repeaters, spine_loads, "M7", tap)
            times = time_line(folder, name, "pin" if tap else "load")
            print(f"spine, {'a ' + tap.split('_')[0] + ' tap at each pin' if tap else 'pins on the line'}, "
                  f"a repeater every {every} channels: slice 7's pin at {times['l7'][0]:.1f} ps, worst slew at a "
                  f"pin {max(slew for _, slew in times.values()):.1f} ps")

    # One half of a request trunk from its driver at mid-height. A BUFx6f stands for the BUFx12f driver, which
    # drives two such halves.
    trunk_loads = [SLICE_PITCH * (hop + 0.5) for hop in range(4)]
    for layer in ("M5", "M7"):
        name = f"trunk_{layer}"
        write_line(folder, name, "BUFx6f_ASAP7_75t_L", cell, [2 * SLICE_PITCH], trunk_loads, layer, load_cap=0.5)
        times = time_line(folder, name, "load")
        print(f"trunk half on {layer}: outermost tap at {times['l3'][0]:.1f} ps, "
              f"worst slew {max(slew for _, slew in times.values()):.1f} ps")


if __name__ == "__main__":
    main()
