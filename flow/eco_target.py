#!/usr/bin/env python3
"""Target netlist of a functional change on a routed level

The resynthesized netlist has plain flops and no chains. Each of its flops that the routed
netlist already holds takes that flop's scan cell, with its scan input on the signal that the
routed chain feeds it (traced back through the repair buffers) and its scan enable on the
port, each clock gate that synthesis added takes the scan enable as its test enable, and each
scan output port takes the last flop of its chain. The router's netlist update
then keeps the chains, their buffers and the clock tree, and changes only the logic that the
patched RTL changes. Flops that the routed netlist lacks stay plain, for the stitch stage.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
OUTPUTS = {'Q', 'Q_N', 'X', 'Y', 'L_HI', 'L_LO'}
PASS_CELLS = re.compile(r'sg13g2_(buf|dlygate\w*|dlygate4sd\w*)_?\w*$')
INVERTER = re.compile(r'sg13g2_inv_\w+$')
SCAN_FLOP = re.compile(r'sg13g2_sdfrb\w+$')
PLAIN_FLOP = re.compile(r'sg13g2_dfrb\w+$')


def say(text):
    print(f'eco_target: {text}', flush=True)


def fail(text):
    print(f'eco_target: FAIL  {text}', flush=True)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0]
    return text


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        found[name] = (master, pins, match.start(), match.end())
    return found


def drivers(cells, assigns):
    driven = {}
    for name, (master, pins, _, _) in cells.items():
        if master.startswith('sg13g2_'):
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    driven[net] = (name, pin)
    for target, source in assigns.items():
        driven[target] = ('=', source)
    return driven


def trace(net, cells, driven):
    """Follow a net back through buffers to a flop output or a port; returns (source, parity)"""
    inverted = False
    for _ in range(200):
        if net not in driven:
            return net, inverted
        name, pin = driven[net]
        if name == '=':
            net = pin
            continue
        master, pins, _, _ = cells[name]
        if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
            return ('flop', name, pin), inverted
        if PASS_CELLS.match(master):
            net = pins['A']
        elif INVERTER.match(master):
            net = pins['A']
            inverted = not inverted
        else:
            fail(f'scan path through {master} {name} at net {net}')
    fail(f'scan path from {net} does not end')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed level')
    parser.add_argument('--synth', required=True, help='resynthesized netlist')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--scan-out', default='scan_out', help='scan output port bus')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Read the routed chains
    routed_text = open(args.routed).read()
    routed = instances(routed_text)
    assigns = {net_name(a): net_name(b) for a, b in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', routed_text, re.M)}
    driven = drivers(routed, assigns)
    chain = {}
    for name, (master, pins, _, _) in routed.items():
        if SCAN_FLOP.match(master):
            source, inverted = trace(pins['SCD'], routed, driven)
            if inverted:
                fail(f'scan input of {name} is inverted')
            chain[name] = (master, source)
    ends = {}
    for port in sorted(assigns):
        if port.startswith(args.scan_out + '['):
            source, inverted = trace(port, routed, driven)
            if inverted or not isinstance(source, tuple):
                fail(f'{port} is not driven by a flop')
            ends[port] = source[1]
    say(f'{len(chain)} scan flops and {len(ends)} chain ends in {args.routed}')

    # Rewrite the resynthesized netlist
    text = open(args.synth).read()
    cells = instances(text)
    q_net = {}
    for name, (master, pins, _, _) in cells.items():
        if PLAIN_FLOP.match(master):
            q_net[name] = pins['Q']
    edits = []
    kept = 0
    for name, (master, pins, start, end) in cells.items():
        if not PLAIN_FLOP.match(master):
            continue
        if name not in chain:
            say(f'new flop {name} stays plain')
            continue
        scan_master, source = chain[name]
        if isinstance(source, tuple):
            if source[1] not in q_net:
                fail(f'the scan input of {name} comes from {source[1]}, which the new netlist lacks')
            scan_in = q_net[source[1]]
        else:
            scan_in = source
        if scan_in.startswith('\\'):
            scan_in += ' '
        body = text[start:end]
        body = body.replace(master, scan_master, 1)
        closing = body.rindex(')')
        body = body[:closing].rstrip() + f',\n    .SCD({scan_in}),\n    .SCE({args.scan_enable})\n  )' + body[closing + 1:]
        edits.append((start, end, body))
        kept += 1
    missing = sorted(set(chain) - set(q_net))
    if missing:
        fail(f'{len(missing)} routed scan flops are not in the new netlist, such as {missing[0]}')

    # Put the test enable of every clock gate that synthesis added onto the scan enable, as the
    # floorplan step of the flow does; left on its tie, the gate would stop its flops' clock
    # in shift and break their chain
    gates = 0
    for name, (master, pins, start, end) in cells.items():
        if master != 'sg13g2_slgcp_1' or pins.get('SCE') == args.scan_enable:
            continue
        body = text[start:end]
        enable = re.compile(r'\.SCE\s*\(\s*' + re.escape(pins['SCE']) + r'\s*\)')
        if len(enable.findall(body)) != 1:
            fail(f'no single test enable pin on the clock gate {name}')
        edits.append((start, end, enable.sub(f'.SCE({args.scan_enable})', body)))
        gates += 1

    # Drive each scan output from its chain's last flop in place of the tie
    for port, last in ends.items():
        tie = None
        for name, (master, pins, start, end) in cells.items():
            if master == 'sg13g2_tielo' and pins.get('L_LO') == port:
                tie = (start, end)
        if tie is None:
            fail(f'no tie drives {port} in the new netlist')
        last_q = q_net[last] + (' ' if q_net[last].startswith('\\') else '')
        edits.append((tie[0], tie[1], f'  assign {port} = {last_q};'))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(args.out, 'w') as file:
        file.write(f'/* written by flow/eco_target.py from {args.synth} and the chains of {args.routed} */\n')
        file.write(text)
    say(f'{kept} flops take their scan cells, {gates} clock gates the scan enable, {len(ends)} scan outputs '
        f'their chain ends; wrote {args.out}')


if __name__ == '__main__':
    main()
