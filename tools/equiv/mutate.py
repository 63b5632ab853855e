#!/usr/bin/env python3
import re
import sys

cell, replacement, source, target = sys.argv[1:5]
text = open(source).read()

match = re.search(r'^(\s*)' + re.escape(cell) + r'(\s+)(\S+)', text, re.M)
if not match:
    sys.exit(f'no instance of {cell} in {source}')
print(f'{match.group(3)}: {cell} -> {replacement}')

with open(target, 'w') as out:
    out.write(text[:match.start()] + match.group(1) + replacement + match.group(2) + match.group(3) + text[match.end():])
