#!/usr/bin/env python3
"""Copy of a netlist for the equivalence check: outputs dropped, and optionally one gate changed."""

import argparse
import re
import sys
from pathlib import Path


def drop_outputs(text, module, ports):
    header = re.search(r'module\s+' + re.escape(module) + r'\s*\((.*?)\);', text, re.S)
    if not header:
        raise SystemExit(f'module {module} not found')
    items = [item.strip() for item in header.group(1).split(',')]
    missing = [port for port in ports if port not in items]
    if missing:
        raise SystemExit(f'module {module} has no port {" ".join(missing)}')
    kept = [item for item in items if item not in ports]
    text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]

    # The dropped outputs stay as wires, so that their drivers keep a load
    body_end = text.find('endmodule', header.start())
    body = text[header.start():body_end]
    for port in ports:
        body, count = re.subn(r'\boutput(\s+\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;',
                              lambda match: f'wire{match.group(1) or ""} {port};', body, count=1)
        if not count:
            raise SystemExit(f'no declaration of output {port}')
    return text[:header.start()] + body + text[body_end:]


def drop_unconnected(text):
    """Removes instances without a single connection, such as taps and fillers."""
    text, count = re.subn(r'^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|\w+)\s*\(\s*\)\s*;[ \t]*\n', '', text, flags=re.M)
    if count:
        print(f'{count} instances without connections left out')
    return text


def change_gate(text, old, new, skip):
    """Turns instance number SKIP of cell OLD into cell NEW, which must have the same pins."""
    matches = list(re.finditer(r'^(\s*)' + re.escape(old) + r'(\s+)', text, re.M))
    if len(matches) <= skip:
        raise SystemExit(f'fewer than {skip + 1} instances of {old}')
    match = matches[skip]
    name = re.match(r'\s*(\\\S+|\w+)', text[match.end():]).group(1)
    print(f'instance {name}: {old} changed to {new}')
    return text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]


def rename_instances(text, path):
    """Gives instances the names that a file lists (old and new name a line): the ECO's spare
    flops take the names of the registers that they hold, by which the proof pairs registers."""
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith('#'):
            continue
        old, new = line.split()
        pattern = r'^(\s*[A-Za-z_]\w*\s+)' + re.escape(old) + r'(\s*\()'
        text, count = re.subn(pattern, lambda match: match.group(1) + '\\' + new + ' ' + match.group(2),
                              text, count=1, flags=re.M)
        if not count:
            raise SystemExit(f'no instance {old} to rename')
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--drop-output', nargs='*', default=[])
    parser.add_argument('--change-gate', nargs=2, metavar=('OLD', 'NEW'))
    parser.add_argument('--instance-index', type=int, default=0)
    parser.add_argument('--rename', help='a file of instance names, old and new a line')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.exists():
        print(f'no netlist {path}')
        sys.exit(1)
    text = drop_unconnected(path.read_text())
    if args.drop_output:
        text = drop_outputs(text, args.top, args.drop_output)
    if args.rename:
        text = rename_instances(text, args.rename)
    if args.change_gate:
        text = change_gate(text, *args.change_gate, args.instance_index)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == '__main__':
    main()
