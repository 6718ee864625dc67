#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tkinter

PHY_PORT = re.compile(r'^phy(\d+)_')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;')
SIGNOFF_PROCS = '/opt/signoff/sdc.tcl'
MEAN_ARRIVAL = 'mean arrival of '

# Accepted, but they say nothing about the PHY pins.
IGNORED = {'set_timing_derate', 'set_case_analysis'}


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def read_ports(netlist):
    ports = {}
    with open(netlist) as stream:
        for line in stream:
            if line.startswith('endmodule'):
                break
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = (name, None, direction)
        else:
            step = 1 if span[1] >= span[0] else -1
            for index in range(span[0], span[1] + step, step):
                bits[f'{name}[{index}]'] = (name, index, direction)
    return bits


class Constraints:
    def __init__(self, bits):
        self.bits = bits
        self.clocks = {}
        self.delays = {}
        self.exceptions = {}
        self.driving = {}
        self.loads = {}
        self.error = None
        self.tcl = tkinter.Tcl()
        commands = {
            'get_ports': self.get_ports, 'all_inputs': self.all_inputs, 'all_outputs': self.all_outputs,
            'get_clocks': self.get_clocks, 'all_clocks': self.all_clocks, 'get_lib_cells': self.get_lib_cells,
            'get_pins': self.get_pins,
            'create_clock': self.create_clock, 'create_generated_clock': self.create_generated_clock,
            'set_clock_uncertainty': self.set_clock_uncertainty, 'set_propagated_clock': self.set_propagated_clock,
            'set_input_delay': lambda *words: self.set_delay('input', words),
            'set_output_delay': lambda *words: self.set_delay('output', words),
            'set_driving_cell': self.set_driving_cell, 'set_load': self.set_load,
            'set_max_delay': lambda *words: self.set_path_delay('max_delay', words),
            'set_min_delay': lambda *words: self.set_path_delay('min_delay', words),
            'set_false_path': self.set_false_path, 'set_multicycle_path': self.set_multicycle_path,
            'source': self.source,
        }
        for name in IGNORED:
            commands[name] = lambda *words: ''
        for name, action in commands.items():
            self.tcl.createcommand(name, self.guarded(action))

    # A Python error inside a Tcl command reaches Tcl without its message, so it is kept here.
    def guarded(self, action):
        def run(*words):
            try:
                return action(*words)
            except Exception as error:
                self.error = str(error)
                raise
        return run

    def run(self, sdc):
        with open(sdc) as stream:
            text = stream.read()
        try:
            self.tcl.eval(text)
        except tkinter.TclError as error:
            where = self.tcl.eval('set ::errorInfo').splitlines()
            context = next((line.strip() for line in where if line.strip().startswith('"')), '')
            raise RuntimeError(f'{self.error or error} at {context}') from None

    # ARGUMENTS
    def options(self, words, valued, flags):
        found = {}
        positional = []
        words = list(words)
        while words:
            word = words.pop(0)
            if word in valued:
                if not words:
                    raise ValueError(f'{word} needs a value')
                found[word] = words.pop(0)
            elif word in flags:
                found[word] = True
            elif word.startswith('-') and not re.match(r'^-?[\d.]+$', word):
                raise ValueError(f'option {word} is not understood')
            else:
                positional.append(word)
        return found, positional

    def objects(self, words):
        found = []
        for word in words:
            for item in self.tcl.splitlist(word):
                if ':' in item.split('[')[0]:
                    found.append(item)
                elif item in self.bits:
                    found.append('port:' + item)
                elif any(bus == item for bus, _, _ in self.bits.values()):
                    found.extend('port:' + bit for bit, (bus, _, _) in self.bits.items() if bus == item)
                elif item in self.clocks:
                    found.append('clock:' + item)
                else:
                    raise ValueError(f'{item} is neither a port nor a clock')
        return found

    def ports_of(self, words):
        found = self.objects(words)
        wrong = [item for item in found if not item.startswith('port:')]
        if wrong:
            raise ValueError(f'expected ports, got {wrong[0]}')
        return [item[5:] for item in found]

    def clock_name(self, word):
        name = word[6:] if word.startswith('clock:') else word
        if name not in self.clocks:
            raise ValueError(f'clock {name} is not defined')
        return name

    # OBJECTS
    def get_ports(self, *words):
        found, patterns = self.options(words, {'-filter'}, {'-quiet'})
        direction = None
        if '-filter' in found:
            match = re.match(r'^\s*direction\s*==\s*(input|output|inout)\s*$', found['-filter'])
            if not match:
                raise ValueError(f'filter {found["-filter"]!r} is not understood')
            direction = match.group(1)
        result = []
        for pattern in [item for word in patterns for item in self.tcl.splitlist(word)]:
            matched = [bit for bit, (bus, _, kind) in self.bits.items()
                       if (fnmatch.fnmatchcase(bit, pattern) or fnmatch.fnmatchcase(bus, pattern))
                       and direction in (None, kind)]
            if not matched and '-quiet' not in found and direction is None:
                raise ValueError(f'get_ports {pattern} matches no port')
            result.extend('port:' + bit for bit in matched)
        return tuple(sorted(set(result), key=natural))

    def all_inputs(self):
        return tuple('port:' + bit for bit, (_, _, kind) in self.bits.items() if kind == 'input')

    def all_outputs(self):
        return tuple('port:' + bit for bit, (_, _, kind) in self.bits.items() if kind == 'output')

    def get_clocks(self, *words):
        result = []
        for pattern in [item for word in words for item in self.tcl.splitlist(word)]:
            matched = [name for name in self.clocks if fnmatch.fnmatchcase(name, pattern)]
            if not matched:
                raise ValueError(f'get_clocks {pattern} matches no clock')
            result.extend('clock:' + name for name in matched)
        return tuple(result)

    def all_clocks(self):
        return tuple('clock:' + name for name in self.clocks)

    # Instance pins are named as written; the netlist's ports alone are known here.
    def get_pins(self, *words):
        names = [item for word in words for item in self.tcl.splitlist(word)]
        if any(char in name for name in names for char in '*?'):
            raise ValueError(f'get_pins {names} has a wildcard, which cannot be matched without the layout')
        return tuple('pin:' + name for name in names)

    def get_lib_cells(self, *words):
        return tuple('lib_cell:' + item for word in words for item in self.tcl.splitlist(word))

    # CLOCKS
    def create_clock(self, *words):
        found, rest = self.options(words, {'-name', '-period', '-waveform'}, {'-add'})
        sources = self.ports_of(rest)
        name = found.get('-name') or sources[0]
        self.clocks[name] = {'period': found['-period'], 'sources': sources, 'generated': None,
                             'uncertainty': {}, 'propagated': False}

    def create_generated_clock(self, *words):
        found, rest = self.options(words, {'-name', '-source', '-master_clock', '-divide_by', '-multiply_by', '-edges'},
                                   {'-invert', '-add', '-combinational'})
        targets = self.ports_of(rest)
        source = self.ports_of([found['-source']])
        ratio = (f'divide by {found["-divide_by"]}' if '-divide_by' in found else
                 f'multiply by {found["-multiply_by"]}' if '-multiply_by' in found else
                 f'edges {found.get("-edges", "?")}')
        master = found.get('-master_clock', '')
        origin = f'{source[0]} ({master})' if master else source[0]
        self.clocks[found.get('-name') or targets[0]] = {
            'period': '-', 'sources': targets, 'uncertainty': {}, 'propagated': False,
            'generated': f'from {origin}, {ratio}' + (', inverted' if '-invert' in found else '')}

    def set_clock_uncertainty(self, *words):
        found, rest = self.options(words, set(), {'-setup', '-hold'})
        value, targets = rest[0], self.objects(rest[1:])
        checks = [check for check in ('setup', 'hold') if f'-{check}' in found] or ['setup', 'hold']
        for target in targets:
            for check in checks:
                self.clocks[self.clock_name(target)]['uncertainty'][check] = value

    def set_propagated_clock(self, *words):
        for target in self.objects(words):
            if target.startswith('clock:'):
                self.clocks[self.clock_name(target)]['propagated'] = True

    # PORT DELAYS AND ELECTRICS
    def set_delay(self, kind, words):
        found, rest = self.options(words, {'-clock', '-reference_pin'},
                                   {'-max', '-min', '-rise', '-fall', '-clock_fall', '-add_delay',
                                    '-network_latency_included', '-source_latency_included'})
        value, targets = rest[0], self.ports_of(rest[1:])
        clock = self.clock_name(found['-clock']) if '-clock' in found else '-'
        reference = found.get('-reference_pin', 'clock edge')
        if reference.startswith('pin:'):
            reference = 'pin ' + reference[4:]
        if '-clock_fall' in found:
            reference += ', falling'
        sides = [side for side in ('max', 'min') if f'-{side}' in found] or ['max', 'min']
        edges = [edge for edge in ('rise', 'fall') if f'-{edge}' in found] or ['rise', 'fall']
        for bit in targets:
            entry = self.delays.setdefault(bit, {}).setdefault((kind, clock, reference), {})
            for side in sides:
                for edge in edges:
                    entry[(side, edge)] = value

    def set_driving_cell(self, *words):
        found, rest = self.options(words, {'-lib_cell', '-pin', '-from_pin', '-library'}, {'-rise', '-fall', '-min', '-max'})
        cell = found['-lib_cell'] + (f'/{found["-pin"]}' if '-pin' in found else '')
        for bit in self.ports_of(rest):
            self.driving[bit] = cell

    def set_load(self, *words):
        _, rest = self.options(words, set(), {'-pin_load', '-wire_load', '-min', '-max', '-subtract_pin_load'})
        for bit in self.ports_of(rest[1:]):
            self.loads[bit] = rest[0]

    # EXCEPTIONS
    def exception(self, text, found):
        if '-through' in found:
            raise ValueError('-through is not followed here')
        touched = 0
        for option in ('-from', '-to'):
            if option in found:
                for bit in self.ports_of([found[option]]):
                    self.exceptions.setdefault(bit, []).append(text)
                    touched += 1
        if not touched:
            raise ValueError('an exception without ports in -from or -to is not followed here')

    def set_path_delay(self, kind, words):
        found, rest = self.options(words, {'-from', '-to', '-through'}, {'-ignore_clock_latency', '-rise', '-fall'})
        text = f'{kind} {rest[0]}' + (' without clock latency' if '-ignore_clock_latency' in found else '')
        self.exception(text, found)

    def set_false_path(self, *words):
        found, _ = self.options(words, {'-from', '-to', '-through'}, {'-setup', '-hold', '-rise', '-fall'})
        checks = [check for check in ('setup', 'hold') if f'-{check}' in found]
        self.exception(f'no {" or ".join(checks)} check' if checks else 'false path', found)

    def set_multicycle_path(self, *words):
        found, rest = self.options(words, {'-from', '-to', '-through'}, {'-setup', '-hold', '-start', '-end'})
        checks = [check for check in ('setup', 'hold') if f'-{check}' in found] or ['setup']
        self.exception(f'{"/".join(checks)} multicycle {rest[0]}', found)

    # The sign-off's procedures measure the layout, which is absent here, so its procs only name the reference.
    def source(self, path):
        if path != SIGNOFF_PROCS:
            raise ValueError(f'source {path} is not followed here')
        self.tcl.eval(f'proc at_mean_arrival {{clock}} {{ list -clock $clock -reference_pin "{MEAN_ARRIVAL}$clock" }}')
        self.tcl.eval('proc mean_clock_arrival {args} { error "mean_clock_arrival needs the layout" }')


def ranges(indices):
    spans = []
    for index in sorted(indices, reverse=True):
        if spans and spans[-1][1] == index + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return spans


def delay_text(values, side):
    rise, fall = values.get((side, 'rise')), values.get((side, 'fall'))
    if rise is None and fall is None:
        return '-'
    return rise if rise == fall else f'rise {rise or "-"} fall {fall or "-"}'


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith('..') else relative


def main():
    parser = argparse.ArgumentParser(description='Timing at the PHY pins, as the top\'s SDC states it.')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--netlist', required=True, help='netlist whose first module gives the ports')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)

    ports = read_ports(args.netlist)
    bits = port_bits(ports)
    phy_bits = {bit: item for bit, item in bits.items() if PHY_PORT.match(bit)}
    if not phy_bits:
        print(f'FAIL no PHY ports in {args.netlist}')
        return 1

    constraints = Constraints(bits)
    try:
        constraints.run(args.sdc)
    except RuntimeError as error:
        print(f'FAIL {args.sdc}: {error}')
        return 1

    clock_ports = {bit: name for name, clock in constraints.clocks.items() for bit in clock['sources']}

    # ROWS BY PORT
    failures = []
    rows = []
    used_clocks = set()
    for bus in sorted({item[0] for item in phy_bits.values()}, key=natural):
        direction, span = ports[bus]
        groups = {}
        for bit, (_, index, _) in phy_bits.items():
            if phy_bits[bit][0] != bus:
                continue
            delays = constraints.delays.get(bit, {})
            own = {key: value for key, value in delays.items() if key[0] == direction}
            exceptions = tuple(constraints.exceptions.get(bit, []))
            signature = (clock_ports.get(bit), tuple(sorted((key, tuple(sorted(value.items()))) for key, value in own.items())),
                         exceptions, constraints.driving.get(bit, '-'), constraints.loads.get(bit, '-'))
            groups.setdefault(signature, []).append(index)

        for signature, indices in groups.items():
            clock_role, own, exceptions, driving, load = signature
            if span is None:
                names = [bus]
            else:
                names = [f'{bus}[{high}:{low}]' if high != low else f'{bus}[{high}]' for high, low in ranges(indices)]
            bounded = any(text.startswith('max_delay') for text in exceptions)
            if clock_role:
                clock = constraints.clocks[clock_role]
                used_clocks.add(clock_role)
                lines = [(clock_role, 'generated clock' if clock['generated'] else 'clock source', '-', '-')]
            else:
                lines = []
                for (kind, clock, reference), values in own:
                    values = dict(values)
                    used_clocks.add(clock)
                    if reference.startswith(MEAN_ARRIVAL):
                        reference = 'mean arrival'
                    lines.append((clock, reference, delay_text(values, 'max'), delay_text(values, 'min')))
                complete = [line for line in lines if line[2] != '-' and line[3] != '-']
                if not complete and not bounded:
                    failures.append(f'FAIL {", ".join(names)} ({direction}): no {direction} delay with both max and min, '
                                    'and no max_delay bound')
                if not lines:
                    lines = [('-', 'unclocked', '-', '-')]
            for name in names:
                for clock, reference, late, early in lines:
                    rows.append((name, direction, clock, reference, late, early,
                                 '; '.join(exceptions) or '-', driving, load))

    if failures:
        for line in failures:
            print(line)
        print(f'FAIL PHY pin timing: {len(failures)} PHY port groups without a delay in {args.sdc}')
        return 1

    # TABLES
    header = ('port', 'direction', 'clock', 'reference', 'delay_max', 'delay_min', 'exceptions', 'driving_cell', 'load')
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    clock_header = ('clock', 'period', 'port', 'uncertainty_setup', 'uncertainty_hold', 'propagated', 'generated')
    clock_rows = []
    for name in sorted(used_clocks - {'-'}, key=natural):
        clock = constraints.clocks[name]
        clock_rows.append((name, clock['period'], ' '.join(clock['sources']), clock['uncertainty'].get('setup', '-'),
                           clock['uncertainty'].get('hold', '-'), 'yes' if clock['propagated'] else 'no',
                           clock['generated'] or '-'))
    clock_widths = [max(len(row[column]) for row in clock_rows + [clock_header]) for column in range(len(clock_header) - 1)]

    with open(args.out + '.new', 'w') as stream:
        stream.write(f'Generated by scripts/phy_pin_timing.py from {shown(args.sdc)}, with the ports of {shown(args.netlist)}; '
                     'do not edit.\n')
        stream.write('Times in ps and loads in fF, the units of the ASAP7 libraries, as the constraints state them. '
                     'A delay at "mean arrival" counts from the register clock pin nearest the mean arrival of its '
                     'clock in the layout (at_mean_arrival in the constraints).\n\n')
        stream.write('CLOCKS\n')
        for row in [clock_header] + clock_rows:
            stream.write('  '.join(str(value).ljust(width) for value, width in zip(row, clock_widths)) + '  ' + row[-1] + '\n')
        stream.write('\nPORTS\n')
        partition = None
        for row in [header] + rows:
            match = PHY_PORT.match(row[0])
            if match and match.group(1) != partition:
                if partition is not None:
                    stream.write('\n')
                partition = match.group(1)
            stream.write('  '.join(str(value).ljust(width) for value, width in zip(row, widths)) + '  ' + row[-1] + '\n')
    os.replace(args.out + '.new', args.out)
    print(f'PASS PHY pin timing: {len(phy_bits)} PHY port bits in {len(rows)} rows, each with a delay, '
          f'a clock or a max_delay bound; {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
