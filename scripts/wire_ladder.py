#!/usr/bin/env python3
"""Write a SPEF of nets that each run from a driver pin to a load pin as a ladder of equal RC sections.

Each line of the net list gives: NET DRIVER_PIN LOAD_PIN LENGTH_UM OHM_PER_UM FF_PER_UM
(pins as instance:pin, for example d:Y and l:A).
"""
import sys

SECTIONS = 20


def ladder(net, driver, load, length, ohms, farads):
    resistance = ohms * length / SECTIONS / 1000.0
    capacitance = farads * length / SECTIONS
    lines = ['', '*D_NET %s %.4f' % (net, farads * length), '*CONN', '*I %s O' % driver, '*I %s I' % load, '*CAP']
    for index in range(1, SECTIONS + 1):
        lines.append('%d %s:%d %.5f' % (index, net, index, capacitance))
    lines.append('*RES')
    lines.append('1 %s %s:1 %.6f' % (driver, net, resistance))
    for index in range(1, SECTIONS):
        lines.append('%d %s:%d %s:%d %.6f' % (index + 1, net, index, net, index + 1, resistance))
    lines.append('%d %s:%d %s 0.0001' % (SECTIONS + 1, net, SECTIONS, load))
    lines.append('*END')
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: wire_ladder.py NETS.txt OUT.spef')
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "wire_test"', '*DATE "none"', '*VENDOR "none"', '*PROGRAM "wire_ladder.py"',
             '*VERSION "1"', '*DESIGN_FLOW "none"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
             '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 KOHM', '*L_UNIT 1 HENRY']
    count = 0
    with open(sys.argv[1]) as nets:
        for number, text in enumerate(nets, 1):
            fields = text.split()
            if not fields:
                continue
            if len(fields) != 6:
                sys.exit('%s:%d: expected 6 fields, got %d' % (sys.argv[1], number, len(fields)))
            net, driver, load = fields[:3]
            try:
                length, ohms, farads = (float(field) for field in fields[3:])
            except ValueError:
                sys.exit('%s:%d: length, resistance or capacitance is not a number' % (sys.argv[1], number))
            if length <= 0:
                sys.exit('%s:%d: length must be positive' % (sys.argv[1], number))
            lines += ladder(net, driver, load, length, ohms, farads)
            count += 1
    if count == 0:
        sys.exit('%s: no nets' % sys.argv[1])
    with open(sys.argv[2], 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
