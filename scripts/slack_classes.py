import sys,re,collections
def cls(ep):
    if re.match(r'(cluster|link)\d+_tx_', ep): return 'port outputs'
    if re.search(r'u_voq_ram\.u_macro/raddr', ep): return 'queue SRAM read address'
    if re.search(r'u_voq_ram', ep): return 'queue SRAM other pins and gates'
    if re.match(r'u_input_\d+\.', ep): return 'input queue state'
    if re.search(r'u_credit\.(count|available)', ep): return 'credit counters and flags'
    if re.search(r'u_core\.blocked', ep): return 'blocked flags'
    if re.search(r'u_core\.column_(word|source)', ep): return 'column words and sources'
    if re.search(r'u_arbiter', ep): return 'arbiters'
    if re.match(r'u_core\.', ep): return 'core other'
    if re.match(r'u_output_\d+\.', ep): return 'output units'
    return 'other'
if len(sys.argv) != 2:
    sys.exit('usage: slack_classes.py TIMING/func/SS/sta.tsv')
rows=[]
for line in open(sys.argv[1]):
    f=line.rstrip('\n').split('\t')
    if f[0]!='slack' or f[1]!='max': continue
    rows.append((float(f[4])*1000, f[5], f[6]))
if not rows:
    sys.exit(f'{sys.argv[1]}: no setup slack rows')
fail=[r for r in rows if r[0]<0]
print(f"endpoints {len(rows)}, failing {len(fail)}, WNS {min(r[0] for r in rows):.1f} ps, TNS {sum(r[0] for r in fail)/1000:.2f} ns")
by=collections.defaultdict(list)
for r in fail: by[cls(r[1])].append(r[0])
for k,v in sorted(by.items(), key=lambda kv:min(kv[1])):
    print(f"  {k:34s} {len(v):5d}  worst {min(v):7.1f}  tns {sum(v)/1000:7.2f}")
b=[0,0,0]
for r in fail:
    b[0 if r[0]>-10 else 1 if r[0]>-30 else 2]+=1
if fail: print("  under 10 ps %d%%, 10-30 %d%%, over 30 %d%%"%tuple(round(100*x/len(fail)) for x in b))
for r in sorted(fail)[:8]: print(f"  {r[0]:7.1f} {r[2]} -> {r[1]}")
