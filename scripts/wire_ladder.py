#!/usr/bin/env python3
"""Write a SPEF of one net: a driver pin d:Y, a ladder of equal RC sections and a load pin l:A."""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: wire_ladder.py LENGTH_UM OHM_PER_UM FF_PER_UM OUT.spef")
    length, ohms, farads, path = float(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    sections = 20
    resistance = ohms * length / sections / 1000.0
    capacitance = farads * length / sections
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "wire"', '*DATE "none"', '*VENDOR "none"', '*PROGRAM "wire_ladder.py"',
             '*VERSION "1"', '*DESIGN_FLOW "none"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER [ ]',
             '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 KOHM', '*L_UNIT 1 HENRY', '',
             '*D_NET w %.4f' % (farads * length), '*CONN', '*I d:Y O', '*I l:A I', '*CAP']
    for index in range(1, sections + 1):
        lines.append('%d w:%d %.5f' % (index, index, capacitance))
    lines.append('*RES')
    lines.append('1 d:Y w:1 %.6f' % resistance)
    for index in range(1, sections):
        lines.append('%d w:%d w:%d %.6f' % (index + 1, index, index + 1, resistance))
    lines.append('%d w:%d l:A 0.0001' % (sections + 1, sections))
    lines.append('*END')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
