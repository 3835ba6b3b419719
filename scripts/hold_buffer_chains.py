import re,collections,sys
src=open(sys.argv[1]).read()
inst_re=re.compile(r'^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);',re.M|re.S)
pin_re=re.compile(r'\.(\w+)\(([^()]*)\)')
hold_in={};hold_out={};loads=collections.defaultdict(list)
for m in inst_re.finditer(src):
  cell,name,body=m.group(1),m.group(2).strip(),m.group(3)
  if cell in('module','input','output','wire'): continue
  pins={p:n.strip() for p,n in pin_re.findall(body)}
  if re.fullmatch(r'hold\d+',name):
    hold_in[name]=pins.get('A'); hold_out[name]=pins.get('Y')
  for p,n in pins.items():
    if p in('Y','Q','QN','CON','SN','GCLK') or p.startswith('rd_out'): continue
    if n.startswith('{'):
      bits=[b.strip() for b in n.strip('{}').split(',')]
      for i,b in enumerate(bits): loads[b].append((name,f'{p}[{len(bits)-1-i}]'))
    else: loads[n].append((name,p))
behind=collections.defaultdict(float)
for h,out in hold_out.items():
  seen=set();q=[out]
  while q:
    n=q.pop()
    for name,p in loads.get(n,[]):
      if name in hold_out: q.append(hold_out[name])
      else: seen.add(name+'/'+p)
  if not seen: seen={'(output port)'}
  for e in seen: behind[e]+=1.0/len(seen)
print(len(hold_out),round(sum(behind.values())),len(behind),file=sys.stderr)
for e,v in behind.items(): print(e.replace('\\','').replace(' ',''),v,sep='\t')
