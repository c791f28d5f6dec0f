# Ranges of mlse_top's Liberty view over each port group, for the tables of
# doc/integration.rst: python3 flow/common/view_ranges.py build/handoff/mlse_top/mlse_top_ss.lib
# Clock-to-output is read at the neighbours' 4 fF load.
import re, sys, collections
text = open(sys.argv[1]).read()
cell = text[text.index('cell ("mlse_top")'):]
pins = re.split(r'\n    pin\("', cell)[1:]
groups = collections.OrderedDict([
    ('sym', lambda c, p: c == 'core_clk' and (p.startswith('sym_data') or p == 'sym_valid')),
    ('txb_in', lambda c, p: c == 'core_clk' and p.startswith('txb_in')),
    ('apb_in', lambda c, p: c == 'pclk' and re.match(r'(psel|penable|pwrite|paddr|pwdata)', p)),
    ('dec', lambda c, p: c == 'core_clk' and (p.startswith('dec_data') or p == 'dec_valid')),
    ('txb_out', lambda c, p: c == 'core_clk' and p.startswith('txb_out')),
    ('apb_out', lambda c, p: c == 'pclk' and re.match(r'(prdata|pready|pslverr)', p)),
])
vals = collections.defaultdict(list)
def interp(idx, v, x):
    for i in range(len(idx) - 1):
        if idx[i] <= x <= idx[i + 1]:
            return v[i] + (v[i + 1] - v[i]) * (x - idx[i]) / (idx[i + 1] - idx[i])
for block in pins:
    name = block[:block.index('"')]
    for t in re.findall(r'timing\(\) \{(.*?)\n      \}', block, re.S):
        m = re.search(r'related_pin : "(\S+)"', t)
        kind = re.search(r'timing_type : (\S+);', t).group(1)
        if kind.endswith('clock_tree_path'):
            for edge in ('rise', 'fall'):
                v = float(re.search(r'cell_%s\(scalar\) \{\s*values\("([\d.-]+)"' % edge, t).group(1))
                vals[(name, kind, edge)].append((v, name))
            continue
        if not m:
            continue
        clk = m.group(1)
        for g, f in groups.items():
            if not f(clk, name):
                continue
            if kind in ('setup_rising', 'hold_rising'):
                for c in re.findall(r'_constraint\(scalar\) \{\s*values\("([\d.-]+)"', t):
                    vals[(g, kind)].append((float(c), name))
            elif kind == 'rising_edge':
                for tab in re.findall(r'cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"', t):
                    idx = [float(x) for x in tab[0].split(',')]
                    v = [float(x) for x in tab[1].split(',')]
                    vals[(g, 'clock_to_output_4fF')].append((interp(idx, v, 4.0), name))
for k in vals:
    v = vals[k]
    print(k, len(v), 'min %.1f %s' % min(v), 'max %.1f %s' % max(v))
missing = [g for g in groups if not any(k[0] == g for k in vals)]
missing += [c for c in ('core_clk', 'pclk') if (c, 'max_clock_tree_path', 'rise') not in vals]
if missing:
    sys.exit('view_ranges: nothing read for ' + ', '.join(missing))
