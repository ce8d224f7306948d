run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
trial_placement_1,06b5f01+worktree,global placement,-586.3,-26111.2,-9.3,0.0996,,17943.8,56945,scan outputs stitched onto a shared constant net; record in trial_placement.rst
trial_placement_2,aa1514e+worktree,global placement,-41.2,-159.9,-8.3,0.0995,,17892.4,56586,scan outputs moved alone; even chains left the port on a functional net
trial_placement_3,aa1514e+worktree,global placement,27.3,0.0,-8.3,0.0995,,17892.4,56586,after the stitching fix; slow-corner setup and fast-corner hold with ideal clocks before any repair
