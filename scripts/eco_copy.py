#!/usr/bin/env python3
"""Copy the sources into a folder, apply the ECO's patches there and write its design.json."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--out', required=True, help='folder of the patched copy, below the project root')
    parser.add_argument('--patch', action='append', default=[], help='patch for patch -p1, applied in order')
    parser.add_argument('--design-out', required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    # COPY
    # The RTL, the bench and the model, in the tree that the patches expect. The
    # bench's cases are read where they stand.
    sources = list(design['files']) + list(design['bench']['files']) + [design['model']]
    for name in sources:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)

    # PATCH
    for patch in args.patch:
        result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--no-backup-if-mismatch', '-d', str(out),
                                 '-i', str(Path(patch).resolve())], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or 'FAILED' in result.stdout or 'fuzz' in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f'FAIL: {patch} does not apply cleanly')
    leftovers = list(out.rglob('*.rej')) + list(out.rglob('*.orig'))
    if leftovers:
        sys.exit(f'FAIL: patch left {leftovers[0]}')

    # DESIGN DESCRIPTION
    def moved(name):
        return str(out / name)

    design['files'] = [moved(name) for name in design['files']]
    design['bench']['files'] = [moved(name) for name in design['bench']['files']]
    design['model'] = moved(design['model'])
    Path(args.design_out).write_text(json.dumps(design, indent=2) + '\n')
    print(f'patched copy in {out}, {len(args.patch)} patches')


if __name__ == '__main__':
    main()
