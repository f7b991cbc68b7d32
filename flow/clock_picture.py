# macros, clock tree cells and the clock nets above the leaf level of a routed DEF
# usage: clock_picture.py ROUTED_DEF OUT_DEF [MIN_ROUTED_UM]
import re, sys
src, dst = sys.argv[1], sys.argv[2]
min_um = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0

def routed_um(text):
    total = 0.0
    for seg in re.split(r'\b(?:ROUTED|NEW)\b', text)[1:]:
        pts = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', seg)
        prev = None
        for x, y in pts:
            if prev is None:
                prev = (float(x), float(y))
                continue
            nx = prev[0] if x == '*' else float(x)
            ny = prev[1] if y == '*' else float(y)
            total += abs(nx - prev[0]) + abs(ny - prev[1])
            prev = (nx, ny)
    return total / 1000.0

lines = open(src).read().split('\n')
out = []
i = 0
section = None
tree = re.compile(r'^(u_trk/)?(clkbuf|clock_|port_clock)|u_clock_gate/u_icg')
kept = set()
while i < len(lines):
    line = lines[i]
    m = re.match(r'^(COMPONENTS|NETS|SPECIALNETS|PINS|GROUPS|REGIONS) (\d+) ;', line)
    if m:
        section = m.group(1)
        body = []
        i += 1
        while not lines[i].startswith('END ' + section):
            body.append(lines[i])
            i += 1
        entries = []
        cur = []
        for b in body:
            if b.startswith('    - ') or b.startswith('- '):
                if cur:
                    entries.append(cur)
                cur = [b]
            else:
                cur.append(b)
        if cur:
            entries.append(cur)
        keep = []
        for e in entries:
            text = '\n'.join(e)
            name = e[0].split()[1]
            if section == 'COMPONENTS':
                master = e[0].split()[2]
                if master.startswith('RM_IHPSG13') or tree.search(name):
                    keep.append(e)
                    kept.add(name)
            elif section == 'NETS':
                if '+ USE CLOCK' not in text:
                    continue
                pins = re.findall(r'\( (\S+) (\S+) \)', e[0] + ' '.join(e[1:3]))
                conns = re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0])
                loads = [c for c in conns if c[0] != "PIN"]
                if any(c[0] not in kept for c in loads):
                    continue
                if routed_um(text) < min_um:
                    continue
                keep.append(e)
            elif section in ('SPECIALNETS', 'GROUPS'):
                continue
            else:
                keep.append(e)
        out.append('%s %d ;' % (section, len(keep)))
        for e in keep:
            out.extend(e)
        out.append(lines[i])
        i += 1
        continue
    out.append(line)
    i += 1
open(dst, 'w').write('\n'.join(out))
