# Bad input of scripts/block_views: tile settings that read a cluster view at a fourth corner, which
# no make rule builds before the tile's stages

set block_lefs {build/dpc_cluster/dpc_cluster.lef}
set block_libs {build/dpc_cluster/dpc_cluster.slow.lib build/dpc_cluster/dpc_cluster.typical.lib
  build/dpc_cluster/dpc_cluster.fast.lib build/dpc_cluster/dpc_cluster.cold.lib}
