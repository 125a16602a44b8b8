import sys,re,collections
kinds=[('slot clk',r'u_slot_ram\.u_clock_gate\.u_icg/ENA'),('queue wclk',r'u_voq_ram\.u_write_gate\.u_icg/ENA'),
       ('queue rclk',r'u_voq_ram\.u_read_gate\.u_icg/ENA'),('queue pointers',r'g_queue\[\d+\]\.u_clock_gate\.u_icg/ENA'),
       ('table fields',r'u_table_field_stage.*u_icg/ENA'),('other gates',r'u_icg/ENA')]
def worst(path, kind):
    best={}
    for line in open(path):
        f=line.rstrip('\n').split('\t')
        if f[0]!='slack' or f[1]!=kind: continue
        for name,pat in kinds:
            if re.search(pat,f[5]):
                v=float(f[4])*1000
                if name not in best or v<best[name][0]: best[name]=(v,f[6])
                break
    return best
if len(sys.argv) != 3:
    sys.exit('usage: gate_enables.py SS/sta.tsv FF/sta.tsv')
ss=worst(sys.argv[1],'max'); ff=worst(sys.argv[2],'min')
if not ss or not ff:
    sys.exit('no clock gate enable found in the slack rows')
for name,_ in kinds:
    a=ss.get(name); b=ff.get(name)
    if a and b: print(f"{name:16s} setup SS {a[0]:+7.1f} ({a[1]})  hold FF {b[0]:+7.1f} ({b[1]})")
