#!/usr/bin/env python3
# ==========================================================================
# tiny_slice.py : small slice netlists, views and SPEF for check tests
# ==========================================================================

import argparse
import os

# Output pin first, then inputs
CELLS = {
    "SDFHx1_ASAP7_75t_R": ("QN", ["D", "SE", "SI", "CLK"]),
    "ICGx1_ASAP7_75t_R": ("GCLK", ["ENA", "SE", "CLK"]),
    "BUFx2_ASAP7_75t_R": ("Y", ["A"]),
    "INVx1_ASAP7_75t_R": ("Y", ["A"]),
    "AND2x2_ASAP7_75t_R": ("Y", ["A", "B"]),
    "OR2x2_ASAP7_75t_R": ("Y", ["A", "B"]),
    "TIELOx1_ASAP7_75t_R": ("L", []),
    "SDFHx1_ASAP7_75t_SL": ("QN", ["D", "SE", "SI", "CLK"]),
    "BUFx2_ASAP7_75t_SL": ("Y", ["A"]),
}


class Level:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []
        self.count = 0

    def port(self, direction, name, width=1):
        self.ports.append((direction, name, width))

    def cell(self, cell, pins, name=None):
        self.count += 1
        self.instances.append((cell, name or f"g{self.count}", pins))

    def chain(self, stages, source, cell="BUFx2_ASAP7_75t_R"):
        net = source
        for _ in range(stages):
            self.count += 1
            out = f"n_{self.name}_{self.count}"
            self.cell(cell, {"A": net, "Y": out})
            net = out
        return net

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(name for _, name, _ in self.ports)});"]
        for direction, name, width in self.ports:
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
        port_names = {name for _, name, _ in self.ports}
        wires = set()
        buses = {}
        for _, _, pins in self.instances:
            for value in pins.values():
                for net in value if isinstance(value, list) else [value]:
                    base, _, index = net.partition("[")
                    if base in port_names:
                        continue
                    if index:
                        buses[base] = max(buses.get(base, 0), int(index.rstrip("]")))
                    else:
                        wires.add(net)
        for net in sorted(wires):
            lines.append(f"  wire {net};")
        for net, high in sorted(buses.items()):
            lines.append(f"  wire [{high}:0] {net};")
        for cell, name, pins in self.instances:
            connections = []
            for pin, net in pins.items():
                if isinstance(net, list):
                    net = "{" + ", ".join(net) + "}"
                connections.append(f".{pin}({net})")
            lines.append(f"  {cell} {name} ({', '.join(connections)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, blocks, dropped=()):
        # Lumped RC on every net: 1 fF a pin and 20 ohm a branch
        nets = {}
        for _, name, width in self.ports:
            for bit in range(width):
                port = f"{name}[{bit}]" if width > 1 else name
                nets.setdefault(port, []).append(("*P", port))
        for cell, name, pins in self.instances:
            if cell in CELLS:
                output, _ = CELLS[cell]
                for pin, net in pins.items():
                    nets.setdefault(net, []).append(("*I", f"{name}:{pin}", "O" if pin == output else "I"))
            else:
                for pin, net in pins.items():
                    bits = net if isinstance(net, list) else [net]
                    width = blocks[cell][pin][1]
                    for index, bit_net in enumerate(reversed(bits)):
                        label = f"{pin}[{index}]" if width > 1 else pin
                        nets.setdefault(bit_net, []).append(("*I", f"{name}:{label}", blocks[cell][pin][0]))
        directions = {name: direction for direction, name, _ in self.ports}
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "tiny_slice"',
                 '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for net, nodes in sorted(nets.items()):
            if net in dropped:
                continue
            lines.append(f"*D_NET {net} {len(nodes):.3f}")
            lines.append("*CONN")
            driver = None
            for node in nodes:
                if node[0] == "*P":
                    port = node[1].split("[")[0]
                    direction = "I" if directions[port] == "input" else "O"
                    lines.append(f"*P {node[1]} {direction}")
                    if direction == "I":
                        driver = node[1]
                else:
                    lines.append(f"*I {node[1]} {node[2]}")
                    if node[2] == "O":
                        driver = node[1]
            driver = driver or nodes[0][1]
            lines.append("*CAP")
            for index, node in enumerate(nodes, 1):
                lines.append(f"{index} {node[1]} 1.0")
            lines.append("*RES")
            count = 0
            for node in nodes:
                if node[1] != driver:
                    count += 1
                    lines.append(f"{count} {driver} {node[1]} 20.0")
            lines.append("*END")
            lines.append("")
        return "\n".join(lines)


def flop(level, name, data, scan_in, clock, cell="SDFHx1_ASAP7_75t_R"):
    out = f"{name}_qn"
    level.cell(cell, {"D": data, "SE": "scan_en", "SI": scan_in, "CLK": clock, "QN": out}, name)
    return out


def lane(options, module="asf_lane"):
    level = Level(module)
    for direction, name, width in [("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1),
                                   ("input", "scan_in", 2), ("output", "scan_out", 2), ("input", "beat_valid", 1),
                                   ("input", "beat_data", 4), ("output", "cand_valid", 1), ("input", "cand_ready", 1),
                                   ("output", "cand_data", 4)]:
        level.port(direction, name, width)
    level.cell("BUFx2_ASAP7_75t_R", {"A": "clk", "Y": "clk_root"}, "clock_root")
    level.cell("ICGx1_ASAP7_75t_R", {"CLK": "clk_root", "ENA": "beat_valid", "SE": "scan_en", "GCLK": "clk_gated"}, "clock_gate")
    net = "scan_in[0]"
    inputs = []
    flavour = "SDFHx1_ASAP7_75t_SL" if options.slvt else "SDFHx1_ASAP7_75t_R"
    for bit in range(4):
        net = flop(level, f"beat_q{bit}", f"beat_data[{bit}]", net, "clk_gated", flavour)
        inputs.append(net)
    level.cell("BUFx2_ASAP7_75t_R", {"A": net, "Y": "scan_out[0]"}, "scan_out0_buffer")
    net = flop(level, "reset_q", "scan_en" if module == "asf_lane_odd" else "rst_n", "scan_in[1]", "clk_root")
    for bit in range(4):
        level.cell("AND2x2_ASAP7_75t_R", {"A": inputs[bit], "B": inputs[(bit + 1) % 4], "Y": f"mix{bit}"})
        data = level.chain(options.lane_depth, f"mix{bit}")
        if options.broken_chain and bit == 2:
            level.cell("TIELOx1_ASAP7_75t_R", {"L": "broken_tie"})
            net = flop(level, f"cand_q{bit}", data, "broken_tie", "clk_root")
        else:
            net = flop(level, f"cand_q{bit}", data, net, "clk_root")
        level.cell("INVx1_ASAP7_75t_R", {"A": net, "Y": f"cand_data[{bit}]"})
    level.cell("AND2x2_ASAP7_75t_R", {"A": "reset_q_qn", "B": "cand_ready", "Y": "valid_d"})
    net = flop(level, "cand_valid_q", "valid_d", net, "clk_root")
    level.cell("INVx1_ASAP7_75t_R", {"A": net, "Y": "cand_valid"})
    level.cell("BUFx2_ASAP7_75t_R", {"A": net, "Y": "scan_out[1]"}, "scan_out1_buffer")
    return level


def verify(options):
    level = Level("asf_verify")
    level.port("input", "clk")
    level.port("input", "rst_n")
    level.port("input", "scan_en")
    level.port("input", "scan_in", 4)
    level.port("output", "scan_out", 4)
    for lane_index in range(4):
        level.port("input", f"cand{lane_index}_valid")
        level.port("output", f"cand{lane_index}_ready")
        level.port("input", f"cand{lane_index}_data", 4)
    level.port("output", "res_valid")
    level.port("input", "res_ready")
    level.cell("BUFx2_ASAP7_75t_R", {"A": "clk", "Y": "clk_root"}, "clock_root")
    for lane_index in range(4):
        net = f"scan_in[{lane_index}]"
        for bit in range(4):
            data = f"cand{lane_index}_data[{bit}]"
            if options.open_candidate_bit and lane_index == 2 and bit == 1:
                data = "rst_n"
            net = flop(level, f"hold{lane_index}_q{bit}", data, net, "clk_root")
        level.cell("AND2x2_ASAP7_75t_R", {"A": f"cand{lane_index}_valid", "B": "rst_n", "Y": f"valid{lane_index}_d"})
        net = flop(level, f"hold{lane_index}_valid", f"valid{lane_index}_d", net, "clk_root")
        level.cell("INVx1_ASAP7_75t_R", {"A": net, "Y": f"cand{lane_index}_ready"})
        level.cell("BUFx2_ASAP7_75t_R", {"A": net, "Y": f"scan_out[{lane_index}]"})
    level.cell("AND2x2_ASAP7_75t_R", {"A": "hold0_valid_qn", "B": "res_ready", "Y": "res_d"})
    level.cell("INVx1_ASAP7_75t_R", {"A": "res_d", "Y": "res_valid"})
    return level


def top(options):
    level = Level("asf_top")
    for direction, name, width in [("input", "clk", 1), ("input", "rst_n", 1), ("input", "bc_valid", 1),
                                   ("output", "bc_ready", 1), ("input", "bc_data", 64), ("output", "rec_valid", 1),
                                   ("input", "rec_ready", 1), ("output", "rec_data", 64), ("input", "hclk", 1),
                                   ("input", "hresetn", 1), ("input", "hsel", 1), ("input", "haddr", 12),
                                   ("input", "htrans", 2), ("input", "hwrite", 1), ("input", "hsize", 3),
                                   ("input", "hwdata", 32), ("input", "hready", 1), ("output", "hrdata", 32),
                                   ("output", "hreadyout", 1), ("output", "hresp", 1), ("output", "irq", 1),
                                   ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 14),
                                   ("output", "scan_out", 14)]:
        level.port(direction, name, width)
    level.cell("BUFx2_ASAP7_75t_R", {"A": "clk", "Y": "clk_trunk"}, "clock_trunk")
    level.cell("BUFx2_ASAP7_75t_R", {"A": "hclk", "Y": "hclk_root"}, "hclock_root")
    for lane_index in range(4):
        clock = "clk_trunk"
        if options.late_lane and lane_index == 3:
            clock = level.chain(40, "clk_trunk")
        data = [f"cand{lane_index}_data[{bit}]" for bit in range(4)]
        if options.slow_crossing and lane_index == 0:
            lane0_crossing = [level.chain(90, net) for net in data]
        elif lane_index == 0:
            lane0_crossing = data
        master = "asf_lane_odd" if options.odd_lane and lane_index == 3 else "asf_lane"
        level.cell(master, {
            "clk": clock, "rst_n": "rst_n", "scan_en": "scan_en",
            "scan_in": [f"scan_in[{2 * lane_index + 1}]", f"scan_in[{2 * lane_index}]"],
            "scan_out": [f"scan_out[{2 * lane_index + 1}]", f"scan_out[{2 * lane_index}]"],
            "beat_valid": "bc_valid", "beat_data": [f"bc_data[{bit}]" for bit in (3, 2, 1, 0)],
            "cand_valid": f"cand{lane_index}_valid", "cand_ready": f"cand{lane_index}_ready",
            "cand_data": list(reversed(data))}, f"u_lane{lane_index}")
    pins = {"clk": "clk_trunk", "rst_n": "rst_n", "scan_en": "scan_en",
            "scan_in": [f"scan_in[{bit}]" for bit in (11, 10, 9, 8)],
            "scan_out": [f"scan_out[{bit}]" for bit in (11, 10, 9, 8)],
            "res_valid": "res_valid", "res_ready": "rec_ready"}
    for lane_index in range(4):
        pins[f"cand{lane_index}_valid"] = f"cand{lane_index}_valid"
        pins[f"cand{lane_index}_ready"] = f"cand{lane_index}_ready"
        data = lane0_crossing if lane_index == 0 else [f"cand{lane_index}_data[{bit}]" for bit in range(4)]
        pins[f"cand{lane_index}_data"] = list(reversed(data))
    level.cell("asf_verify", pins, "u_verify")

    # Top registers, one chain a clock
    level.cell("AND2x2_ASAP7_75t_R", {"A": "rst_n", "B": "rec_ready", "Y": "ready_d"})
    net = flop(level, "bc_ready_q", "ready_d", "scan_in[12]", "clk_trunk")
    level.cell("INVx1_ASAP7_75t_R", {"A": net, "Y": "bc_ready"})
    level.cell("AND2x2_ASAP7_75t_R", {"A": "rst_n", "B": "res_valid", "Y": "record_d"})
    net = flop(level, "rec_valid_q", "record_d", net, "clk_trunk")
    level.cell("INVx1_ASAP7_75t_R", {"A": net, "Y": "rec_valid"})
    level.cell("BUFx2_ASAP7_75t_R", {"A": net, "Y": "scan_out[12]"})
    net = "scan_in[13]"
    for name in ("hreadyout", "hresp", "irq"):
        if options.unknown_output and name == "hresp":
            net = flop(level, f"{name}_q", f"{name}_q_qn", net, "hclk_root")
        else:
            level.cell("AND2x2_ASAP7_75t_R", {"A": "hresetn", "B": "hsel", "Y": f"{name}_d"})
            net = flop(level, f"{name}_q", f"{name}_d", net, "hclk_root")
        level.cell("INVx1_ASAP7_75t_R", {"A": net, "Y": name})
    level.cell("BUFx2_ASAP7_75t_R", {"A": net, "Y": "scan_out[13]"})
    for bus, width in (("rec_data", 64), ("hrdata", 32)):
        for bit in range(width):
            level.cell("TIELOx1_ASAP7_75t_R", {"L": f"{bus}[{bit}]"})
    return level


def block_pins(level):
    return {name: ("I" if direction == "input" else "O", width) for direction, name, width in level.ports}


def view(level, corner, checks=True):
    # Scalar setup, hold and clock-to-output arcs on the block's clk
    lines = [f"library ({level.name}_{corner}) {{", "  delay_model : table_lookup;", "  time_unit : \"1ps\";",
             "  capacitive_load_unit (1,fF);", "  voltage_unit : \"1V\";", "  current_unit : \"1mA\";",
             "  pulling_resistance_unit : \"1kohm\";", "  nom_voltage : 0.7;"]
    for direction, name, width in level.ports:
        if width > 1:
            lines += [f"  type (\"{name}\") {{", "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "  }"]
    lines += [f"  cell (\"{level.name}\") {{", "    area : 100;", "    interface_timing : true;"]

    def scalar(group, value):
        return [f"        {group}(scalar) {{ values(\"{value}\"); }}"]

    def pin(direction, name):
        body = [f"      direction : {direction};", "      capacitance : 1.0;"]
        if name == "clk":
            body.append("      clock : true;")
        elif direction == "input" and checks:
            for kind in ("setup_rising", "hold_rising"):
                body += ["      timing() {", "        related_pin : \"clk\";", f"        timing_type : {kind};"]
                body += scalar("rise_constraint", 10) + scalar("fall_constraint", 10) + ["      }"]
        elif direction == "output":
            body += ["      timing() {", "        related_pin : \"clk\";", "        timing_type : rising_edge;"]
            body += scalar("cell_rise", 50) + scalar("cell_fall", 50)
            body += scalar("rise_transition", 10) + scalar("fall_transition", 10) + ["      }"]
        return body

    for direction, name, width in level.ports:
        if width > 1:
            lines += [f"    bus(\"{name}\") {{", f"      bus_type : {name};", f"      direction : {direction};"]
            for bit in range(width):
                lines += [f"    pin(\"{name}[{bit}]\") {{"] + pin(direction, f"{name}[{bit}]") + ["    }"]
            lines.append("    }")
        else:
            lines += [f"    pin(\"{name}\") {{"] + pin(direction, name) + ["    }"]
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def outline(level):
    # Width in um for every pin bit 144 nm apart along the bottom edge
    bits = sum(width for _, _, width in level.ports)
    return max(20.0, round(0.432 + 0.144 * bits, 3)), 20.0


def abstract(level, moved_pin=None):
    width, height = outline(level)
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {level.name}", "  CLASS BLOCK ;", f"  FOREIGN {level.name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:g} BY {height:g} ;"]
    position = 0.216
    for direction, name, bits in level.ports:
        for bit in range(bits):
            pin = f"{name}[{bit}]" if bits > 1 else name
            left = position + (0.144 if pin == moved_pin else 0.0)
            lines += [f"  PIN {pin}", f"    DIRECTION {direction.upper()} ;",
                      f"    USE {'CLOCK' if name == 'clk' else 'SIGNAL'} ;", "    PORT", "      LAYER M4 ;",
                      f"        RECT {left:.3f} 0 {left + 0.024:.3f} 0.096 ;", "    END", f"  END {pin}"]
            position += 0.144
    lines += ["  OBS", "    LAYER M4 ;", f"      RECT 0 0.2 {width:g} {height:g} ;", "  END", f"END {level.name}", "",
              "END LIBRARY"]
    return "\n".join(lines) + "\n"


def floorplan(level):
    # Header and rows of a routed DEF, 1.08 um inside the die
    width, height = outline(level)
    sites = int((width - 2.16) / 0.054)
    lines = ["VERSION 5.8 ;", f"DESIGN {level.name} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(width * 1000)} {round(height * 1000)} ) ;"]
    for row in range(int((height - 2.16) / 0.27)):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {'FS' if row % 2 else 'N'} "
                     f"DO {sites} BY 1 STEP 54 0 ;")
    lines += ["COMPONENTS 0 ;", "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def slice_model(level, corner, options):
    # Tables at the bc_ and rec_ ports, bilinear in their points, so that
    # any other points inside the same ranges give the same values. The
    # hold arc of bc_data[2] at SS moves by --shifted-arc.
    offset = {"slow": 40.0, "typical": 20.0, "fast": 0.0}[corner]
    if options.wide_model:
        # Further points, with a bend beyond 80 ps and 23.04 fF
        slews, loads = (0, 10, 40, 80, 320), (0.5, 2.88, 23.04, 32)
    else:
        slews, loads = (5, 20, 80), (1, 4, 16)
    axis = ",".join(f"{point:g}" for point in slews)
    lines = [f"library (asf_top_{corner}) {{", "  delay_model : table_lookup;", "  time_unit : \"1ps\";",
             "  capacitive_load_unit (1,fF);", "  lu_table_template(delay) {", "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;", f"    index_1(\"{axis}\");",
             f"    index_2(\"{','.join(f'{point:g}' for point in loads)}\");",
             "  }", "  lu_table_template(check) {", "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;", f"    index_1(\"{axis}\");", f"    index_2(\"{axis}\");",
             "  }", "  cell (\"asf_top\") {"]

    def value(base, x, y, limit):
        bend = 30.0 * (x > 80.0) + 30.0 * (y > limit)
        return base + 0.1 * x + 2.0 * y + 0.01 * x * y + bend

    def table(kind, template, base, garbled=False):
        columns = loads if template == "delay" else slews
        limit = 23.04 if template == "delay" else 80.0
        rows = [",".join(f"{value(base, x, y, limit):g}" for y in columns) for x in slews]
        if garbled:
            rows[0] = rows[0].replace(",", ",x", 1)
        return [f"        {kind}({template}) {{", "          values(" + ", \\\n".join(f'"{row}"' for row in rows) + ");",
                "        }"]

    for direction, name, width in level.ports:
        if not name.startswith(("bc_", "rec_")):
            continue
        for bit in range(width):
            pin = f"{name}[{bit}]" if width > 1 else name
            lines += [f"    pin(\"{pin}\") {{", f"      direction : {direction};", "      capacitance : 0.5;"]
            if direction == "input":
                for kind, base in (("setup_rising", 30.0), ("hold_rising", 10.0)):
                    chosen = pin == "bc_data[2]" and kind == "hold_rising"
                    if chosen and options.dropped_arc and corner == "typical":
                        continue
                    shift = options.shifted_arc if chosen and corner == "slow" else 0.0
                    garbled = chosen and options.garbled_table and corner == "fast"
                    lines += ["      timing() {", "        related_pin : \"clk\";", f"        timing_type : {kind};"]
                    lines += table("rise_constraint", "check", base + offset + shift, garbled)
                    lines += table("fall_constraint", "check", base + offset + 4.0) + ["      }"]
            else:
                lines += ["      timing() {", "        related_pin : \"clk\";", "        timing_type : rising_edge;"]
                for kind, base in (("cell_rise", 300.0), ("cell_fall", 290.0), ("rise_transition", 12.0),
                                   ("fall_transition", 11.0)):
                    lines += table(kind, "delay", base + offset)
                lines.append("      }")
            lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def handoff(folder, levels, options):
    for level in levels:
        os.makedirs(os.path.join(folder, "handoff", level.name), exist_ok=True)
        os.makedirs(os.path.join(folder, level.name), exist_ok=True)
        moved = options.moved_pin if level.name == "asf_lane" else None
        with open(os.path.join(folder, "handoff", level.name, f"{level.name}.lef"), "w") as handle:
            handle.write(abstract(level, moved))
        with open(os.path.join(folder, level.name, "final.def"), "w") as handle:
            handle.write(floorplan(level))
    top_level = levels[-1]
    for corner in ("slow", "typical", "fast"):
        with open(os.path.join(folder, "handoff", "asf_top", f"asf_top_{corner}.lib"), "w") as handle:
            handle.write(slice_model(top_level, corner, options))


def main():
    parser = argparse.ArgumentParser(description="Write a small slice for check tests")
    parser.add_argument("folder")
    parser.add_argument("--broken-chain", action="store_true")
    parser.add_argument("--unknown-output", action="store_true")
    parser.add_argument("--slow-crossing", action="store_true")
    parser.add_argument("--late-lane", action="store_true")
    parser.add_argument("--slvt", action="store_true")
    parser.add_argument("--lane-depth", type=int, default=2)
    parser.add_argument("--bare-fast-view", action="store_true")
    parser.add_argument("--odd-lane", action="store_true")
    parser.add_argument("--open-candidate-bit", action="store_true")
    parser.add_argument("--unannotated-net", action="append", default=[], help="net left out of every SPEF")
    parser.add_argument("--handoff", action="store_true", help="also write hand-off abstracts, rows and slice models")
    parser.add_argument("--moved-pin", help="lane pin whose abstract shape moves by 144 nm")
    parser.add_argument("--shifted-arc", type=float, default=0.0, help="ps added to one hold arc of the slice model")
    parser.add_argument("--wide-model", action="store_true", help="slice model tables on wider ranges of other points")
    parser.add_argument("--dropped-arc", action="store_true", help="slice model at TT without one hold arc")
    parser.add_argument("--garbled-table", action="store_true", help="slice model at FF with one unreadable table")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)
    lane_level = lane(options)
    verify_level = verify(options)
    blocks = {"asf_lane": block_pins(lane_level), "asf_verify": block_pins(verify_level)}
    blocks["asf_lane_odd"] = blocks["asf_lane"]
    top_level = top(options)
    for level in (lane_level, verify_level, top_level):
        with open(os.path.join(options.folder, f"{level.name}.v"), "w") as handle:
            handle.write(level.verilog())
            # A lane of its own netlist, whose reset flop does not read rst_n
            if options.odd_lane and level is lane_level:
                handle.write(lane(options, "asf_lane_odd").verilog())
        with open(os.path.join(options.folder, f"{level.name}.spef"), "w") as handle:
            handle.write(level.spef(blocks, options.unannotated_net))
    for level in (lane_level, verify_level):
        with open(os.path.join(options.folder, f"{level.name}.lef"), "w") as handle:
            handle.write(abstract(level))
        for corner in ("slow", "fast"):
            checks = not (options.bare_fast_view and corner == "fast" and level is lane_level)
            with open(os.path.join(options.folder, f"{level.name}_{corner}.lib"), "w") as handle:
                handle.write(view(level, corner, checks))
    if options.handoff:
        handoff(options.folder, (lane_level, verify_level, top_level), options)


if __name__ == "__main__":
    main()
