# Partition SPEF without its port nets

import sys

source, target = sys.argv[1:3]
text = open(source).read()
header, _, body = text.partition("*D_NET")
nets = ("*D_NET" + body).split("*END")
kept = [net for net in nets[:-1] if "\n*P " not in net]
open(target, "w").write(header + "*END".join(kept) + "*END\n")
print(f"drop_port_nets: {len(nets) - 1 - len(kept)} of {len(nets) - 1} nets dropped from {source}")
