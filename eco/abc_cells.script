strash
dch -f
amap
topo
stime -c
