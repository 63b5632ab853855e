#!/usr/bin/env python3
import re
import sys

top, port, source, target = sys.argv[1:5]
text = open(source).read()

header = re.search(r'\bmodule\s+\\?' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'module {top} not found in {source}')
names = [name.strip() for name in header.group(1).split(',')]
if port not in names:
    sys.exit(f'{top} has no port {port}')
names.remove(port)
body_start = header.end()

# the port stays behind as a wire, so the cells that drive it still read
declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
body = text[body_start:]
body, count = declaration.subn(r'\1wire\2' + port + ';', body, count=1)
if count != 1:
    sys.exit(f'no output declaration of {port} in {top}')

with open(target, 'w') as out:
    out.write(text[:header.start(1)] + ', '.join(names) + text[header.end(1):body_start] + body)
