#!/usr/bin/env python3
"""Excerpt of a sign-off report in the console's format, as the run records quote it.

usage: excerpt.py REPORT.json CHECK[,CHECK...]
Prints one line per named check and the verdict line. A check that the report lacks stops it with an error.
Wrote the excerpts of the run record "Release 1.1.1 run".
"""
import json, sys
path, wanted = sys.argv[1], sys.argv[2].split(',')
r = json.load(open(path))
for name in wanted:
    c = r['checks'][name]
    n = len(c['items']); p = sum(1 for i in c['items'] if i['status'] == 'pass')
    print(f"{c['status'].upper():5} {name:12} {p} of {n} items passed, {round(c['seconds'])} s")
passed = sum(1 for c in r['checks'].values() if c['status'] == 'pass')
na = [k for k, c in r['checks'].items() if c['status'] not in ('pass', 'fail')]
print(f"SIGNOFF {r['verdict']} {r['name']}: {passed} passed; not applicable: {', '.join(na)}")
