"""Nets whose wiring differs between two DEFs, and the layers and vias of that wiring in either

Usage: python3 scripts/def_net_layers.py BASE.def ECO.def
"""
import re,sys
def nets(fn):
    out={}; cur=None; buf=[]; inside=False
    with open(fn) as f:
        for line in f:
            if not inside:
                if line.startswith('NETS '): inside=True
                continue
            if line.startswith('END NETS'): break
            s=line.strip()
            if s.startswith('- '):
                cur=s.split()[1]; buf=[s]
            else:
                buf.append(s)
            if s.endswith(';') and cur is not None:
                out[cur]=' '.join(buf); cur=None
    return out
a=nets(sys.argv[1]); b=nets(sys.argv[2])
changed=[n for n in set(a)|set(b) if a.get(n)!=b.get(n)]
layers=set(); vias=set()
for n in changed:
    for t in (a.get(n,''),b.get(n,'')):
        layers|=set(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)',t))
        vias|=set(re.findall(r'\b(VIA\d\d\w*)',t))
print(len(changed),'nets differ; layers',sorted(layers),'vias',sorted(v[:5] for v in vias))
