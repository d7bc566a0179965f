#!/usr/bin/env python3
# Writes release 1.1's design file: release 1.0's, with every source and bench path moved into the patched copy
# and the bench runs that 1.1 adds.
import json
import sys

ADDED_RUNS = [
    "+test=hold",
]

source, copy = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(source))


def moved(path):
    return '%s/%s' % (copy, path)


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['model'] = moved(design['model'])
design['bench']['plusargs'] = design['bench']['plusargs'] + ADDED_RUNS
json.dump(design, sys.stdout, indent=2)
sys.stdout.write('\n')
