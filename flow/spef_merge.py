r"""Replace named nets of an extracted SPEF file by their placement estimates.

Usage: spef_merge.py EXTRACTED ESTIMATE NAMES OUTPUT

EXTRACTED is the routed design's extraction (OpenROAD's write_spef: name map, NS, PF, OHM). ESTIMATE is
OpenROAD's estimate_parasitics -spef_file output (names inline, PS, FF, KOHM). NAMES lists one net a line.
OUTPUT is EXTRACTED without the sections of the named nets, followed by the estimate's sections of those nets
in EXTRACTED's units. The ECO uses it for clock nets that it splits: OpenSTA's read_spef drops every parasitic
that it does not read, so a net that the extraction lacks, or holds with sinks that it no longer has, would
otherwise be timed with no wire.

Names are compared without their escapes: the extraction writes a flat name's dots and brackets escaped
(u_a\.b\[1\]), the estimate writes them as the database names them (u_a.b\[1\]), and the list comes from
the database.

Exits with status 1, writing nothing, when a named net is missing from ESTIMATE, when a file's units are not
the expected ones, or when a section does not end.
"""
import os
import re
import sys

EXTRACTED_UNITS = {'*C_UNIT': '1 PF', '*R_UNIT': '1 OHM'}
ESTIMATE_UNITS = {'*C_UNIT': '1 FF', '*R_UNIT': '1 KOHM'}


def plain(name):
    """A net name without its escapes."""
    return name.replace('\\', '')


def fail(message):
    print(f'spef_merge: {message}', file=sys.stderr)
    sys.exit(1)


def check_units(lines, expected, file_name):
    found = {}
    for line in lines:
        parts = line.split(None, 1)
        if parts and parts[0] in expected:
            found[parts[0]] = parts[1].strip()
    if found != expected:
        fail(f'{file_name}: units {found}, expected {expected}')


def read_header(file_name):
    header = []
    with open(file_name) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP') or line.startswith('*PORTS') or line.startswith('*D_NET'):
                break
            header.append(line)
    return header


def estimate_sections(file_name, names):
    """The named nets' sections, converted to PF and OHM."""
    sections = {}
    current = None
    part = None
    with open(file_name) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    fail(f'{file_name}: unparsed line: {line.strip()}')
                current = plain(fields[1]) if plain(fields[1]) in names else None
                if current is not None:
                    if current in sections:
                        fail(f'{file_name}: net {current} appears twice')
                    sections[current] = [f'*D_NET {fields[1]} {float(fields[2]) * 1e-3:.6g}\n']
                    part = None
                continue
            if current is None:
                continue
            if line.startswith('*END'):
                sections[current].append(line)
                current = None
                continue
            if line.startswith('*CONN') or line.startswith('*CAP') or line.startswith('*RES'):
                part = line.strip()
                sections[current].append(line)
                continue
            fields = line.split()
            if not fields:
                sections[current].append(line)
                continue
            if part == '*CONN':
                sections[current].append(line)
            elif part == '*CAP' and len(fields) == 3:
                sections[current].append(f'{fields[0]} {fields[1]} {float(fields[2]) * 1e-3:.6g}\n')
            elif part == '*RES' and len(fields) == 4:
                sections[current].append(f'{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 1e3:.6g}\n')
            else:
                fail(f'{file_name}: unparsed line in {part} of {current}: {line.strip()}')
    if current is not None:
        fail(f'{file_name}: section of {current} does not end')
    missing = sorted(set(names) - set(sections))
    if missing:
        fail(f'{file_name}: {len(missing)} named nets have no section, first {missing[0]}')
    return sections


def main():
    if len(sys.argv) != 5:
        fail('usage: spef_merge.py EXTRACTED ESTIMATE NAMES OUTPUT')
    extracted, estimate, names_file, output = sys.argv[1:]
    names = {plain(line.strip()) for line in open(names_file) if line.strip()}
    if not names:
        fail(f'{names_file}: no net names')
    check_units(read_header(extracted), EXTRACTED_UNITS, extracted)
    check_units(read_header(estimate), ESTIMATE_UNITS, estimate)
    sections = estimate_sections(estimate, names)

    index_to_name = {}
    in_map = False
    dropped = 0
    keep = True
    in_section = False
    with open(extracted) as spef, open(output + '.part', 'w') as out:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*PORTS') or line.startswith('*D_NET'):
                in_map = False
            elif in_map:
                match = re.match(r'\*(\d+) (\S+)', line)
                if match:
                    index_to_name[match.group(1)] = match.group(2)
            if line.startswith('*D_NET'):
                if in_section:
                    fail(f'{extracted}: a section does not end before: {line.strip()}')
                key = line.split()[1]
                name = index_to_name.get(key[1:], key) if key.startswith('*') else key
                keep = plain(name) not in names
                dropped += not keep
                in_section = True
            if keep:
                out.write(line)
            if line.startswith('*END'):
                in_section = False
                keep = True
        if in_section:
            fail(f'{extracted}: the last section does not end')
        for name in sorted(sections):
            out.write('\n')
            out.writelines(sections[name])
    if dropped > len(sections):
        os.remove(output + '.part')
        fail(f'{extracted}: {dropped} sections for {len(sections)} nets')
    os.replace(output + '.part', output)
    print(f'spef_merge: {len(sections)} nets from the estimate, {dropped} of them replacing extracted sections')


if __name__ == '__main__':
    main()
