#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CLOCKS = {'clk': 888, 'pclk': 10000, 'tck': 10000}
RESETS = {'rst_n': 'clk', 'presetn': 'pclk', 'trst_n': 'tck'}
CONTROL = re.compile(r'(ready|valid|credit|pready|pslverr|tdo)$')
KIT_MODELS = ['asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v']
FLUSH_EXTRA = 64


def ports_of(netlist, module):
    ports = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if re.match(rf'^module\s+{module}\b', line):
                inside = True
            elif inside and line.startswith('endmodule'):
                break
            elif inside:
                match = re.match(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', line)
                if match:
                    direction, high, low, name = match.groups()
                    width = int(high) - int(low) + 1 if high else 1
                    ports.append((direction, name, width))
    if not ports:
        raise ValueError(f'{netlist}: no ports of module {module}')
    return ports


def chains_of(path):
    chains = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'^chain (\d+) clock (\S+) length (\d+) ', line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
            elif not re.match(r'^  \S+$', line) and line.strip():
                raise ValueError(f'{path}: line not understood: {line.strip()}')
    if not chains:
        raise ValueError(f'{path}: no chains')
    return chains


# the kit's models hold the regular threshold only; the other flavours are renamed copies
def write_models(models, out):
    files = []
    for flavour in ['R', 'L', 'SL']:
        text = ''.join((models / name).read_text() for name in KIT_MODELS)
        if flavour != 'R':
            text = re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', text)
        path = out / f'cells_{flavour}.v'
        path.write_text(text)
        files.append(path)
    return files


def declarations(ports, driven):
    lines = []
    for direction, name, width in ports:
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        if direction == 'output':
            lines.append(f'  wire {vector}{name};')
        else:
            lines.append(f'  logic {vector}{name} = {driven.get(name, "0")};')
    return lines


def instance(level, ports):
    connections = ',\n'.join(f'    .{name}({name})' for _, name, _ in ports)
    return [f'  {level} dut (', connections, '  );']


def flush_bench(level, ports, chains, report):
    names = {name for _, name, _ in ports}
    width = next(w for d, n, w in ports if n == 'scan_in')
    if set(chains) != set(range(width)):
        raise ValueError(f'chains {sorted(chains)} do not cover scan_in[{width - 1}:0]')
    driven = {name: '1' for name in RESETS if name in names}
    driven.update({'scan_en': '1', 'test_mode': '1'})
    groups = sorted({clock for clock, _ in chains.values()})
    missing = [clock for clock in groups if clock not in names]
    if missing:
        raise ValueError(f'chains on clocks {missing}, which are no ports of {level}')
    longest = max(length for _, length in chains.values())
    lines = ['`timescale 1ps/1ps', 'module scan_flush_bench;']
    lines += declarations(ports, driven)
    lines += instance(level, ports)
    lines += [
        f'  localparam int CHAINS = {width};',
        f'  localparam int CYCLES = {longest + FLUSH_EXTRA};',
        '  int length [CHAINS];',
        '  int group [CHAINS];',
        '  bit pattern [CHAINS][CYCLES];',
        '  int report;',
        '  int failed = 0;',
        '  string clock_name [] = \'{' + ', '.join(f'"{clock}"' for clock in groups) + '};',
        '',
        '  task automatic pulse(int clock);',
        '    #5000;',
    ]
    for index, clock in enumerate(groups):
        lines.append(f'    if (clock == {index}) {clock} = 1;')
    lines.append('    #5000;')
    for index, clock in enumerate(groups):
        lines.append(f'    if (clock == {index}) {clock} = 0;')
    lines += ['  endtask', '']
    lines += ['  initial begin']
    for index in sorted(chains):
        clock, length = chains[index]
        lines.append(f'    length[{index}] = {length}; group[{index}] = {groups.index(clock)};')
    lines += [
        f'    report = $fopen("{report}", "w");',
        '    foreach (pattern[c, e]) pattern[c][e] = 1\'($urandom);',
        '',
        '    // one clock at a time, so a chain that holds a flop of another clock breaks',
        f'    for (int clock = 0; clock < {len(groups)}; clock++) begin',
        '      int cycles;',
        '      int wrong [CHAINS];',
        '      int known [CHAINS];',
        '      cycles = 0;',
        '      foreach (length[c]) begin',
        '        wrong[c] = 0;',
        '        known[c] = 0;',
        '      end',
        '      foreach (length[c]) if (group[c] == clock && length[c] + 64 > cycles) cycles = length[c] + 64;',
        '      for (int e = 0; e < cycles; e++) begin',
        '        foreach (length[c]) if (group[c] == clock) scan_in[c] = pattern[c][e];',
        '        pulse(clock);',
        '',
        '        // the bit shifted in before edge e - length + 1 leaves after edge e, once inverted by each flop',
        '        foreach (length[c]) begin',
        '          if (group[c] != clock) continue;',
        '          if (e < length[c] - 1) begin',
        '            if (!$isunknown(scan_out[c])) known[c]++;',
        '          end else if (scan_out[c] !== (pattern[c][e - length[c] + 1] ^ length[c][0])) begin',
        '            wrong[c]++;',
        '          end',
        '        end',
        '      end',
        '      foreach (length[c]) begin',
        '        if (group[c] != clock) continue;',
        '        if (wrong[c] || known[c]) failed++;',
        '        $fdisplay(report, "chain %0d on %s, %0d flops, %s: %0d of %0d bits wrong, %0d known before the chain was full",',
        '          c, clock_name[clock], length[c], length[c][0] ? "inverted" : "not inverted",',
        '          wrong[c], cycles - length[c] + 1, known[c]);',
        '      end',
        '    end',
        '',
        f'    $fdisplay(report, "scan flush {level}: %s (%0d of %0d chains failed)", failed ? "FAIL" : "PASS", failed, CHAINS);',
        '    $fclose(report);',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def reset_bench(level, ports, report):
    names = {name for _, name, _ in ports}
    clocks = [clock for clock in CLOCKS if clock in names]
    resets = [reset for reset in RESETS if reset in names]
    controls = [(name, width) for direction, name, width in ports if direction == 'output' and CONTROL.search(name)]
    if not clocks or not resets or not controls:
        raise ValueError(f'{level}: clocks {clocks}, resets {resets}, control outputs {controls}')
    slowest = max(CLOCKS[clock] for clock in clocks)

    # every reset is held 20 cycles of the slowest clock, past each domain's minimum length
    hold = 20 * slowest
    run = 40 * slowest
    lines = ['`timescale 1ps/1ps', 'module reset_state_bench;']
    lines += declarations(ports, {name: '0' for name in resets})
    lines += instance(level, ports)
    lines += ['  int report;', '  int unknown = 0;', '  int samples = 0;', '  bit released = 0;', '']
    for clock in clocks:
        lines.append(f'  always #{CLOCKS[clock] // 2} {clock} = !{clock};')
    lines.append('')
    for clock in clocks:
        lines.append(f'  always @(negedge {clock}) if (released) check();')
    lines += ['', '  function automatic void check();', '    samples++;']
    for name, width in controls:
        lines += [
            f'    if ($isunknown({name})) begin',
            '      unknown++;',
            f'      if (unknown <= 20) $fdisplay(report, "%0t ps: {name} = %b", $time, {name});',
            '    end',
        ]
    lines += ['  endfunction', '']
    lines += [
        '  initial begin',
        f'    report = $fopen("{report}", "w");',
        f'    #{hold};',
    ]
    for reset in resets:
        lines.append(f'    {reset} = 1;')
    lines += [
        '    released = 1;',
        f'    #{run};',
        f'    $fdisplay(report, "outputs {", ".join(name for name, _ in controls)} sampled %0d times from reset release", samples);',
        f'    $fdisplay(report, "reset state {level}: %s (%0d unknown samples)", unknown || !samples ? "FAIL" : "PASS", unknown);',
        '    $fclose(report);',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=['flush', 'reset'])
    parser.add_argument('--level', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tile-netlist')
    parser.add_argument('--chains')
    parser.add_argument('--tile-chains')
    parser.add_argument('--models', required=True, type=pathlib.Path)
    parser.add_argument('--sram-model')
    parser.add_argument('--out', required=True, type=pathlib.Path)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        ports = ports_of(arguments.netlist, arguments.level)
        if arguments.kind == 'flush':
            chains = chains_of(arguments.chains)

            # the top's ports past its own chains lead into the tiles' chains, four to a tile
            if arguments.tile_chains:
                tile_chains = chains_of(arguments.tile_chains)
                own = len(chains)
                width = next(w for d, n, w in ports if n == 'scan_in')
                for index in range(own, width):
                    chains[index] = tile_chains[(index - own) % len(tile_chains)]
            bench = flush_bench(arguments.level, ports, chains, arguments.report)
        else:
            bench = reset_bench(arguments.level, ports, arguments.report)
        files = write_models(arguments.models, arguments.out)
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print(f'bench not written: {error}')
        return 1

    bench_file = arguments.out / f'{arguments.kind}_bench.sv'
    bench_file.write_text(bench)
    files += [pathlib.Path(name) for name in [arguments.sram_model, arguments.tile_netlist] if name]
    files += [pathlib.Path(arguments.netlist), bench_file]
    (arguments.out / f'{arguments.kind}.f').write_text(''.join(f'{name}\n' for name in files))
    return 0


if __name__ == '__main__':
    sys.exit(main())
