sim/prims/DELAYF.v
sim/prims/DELAYG.v
sim/prims/IDDRX1F.v
sim/prims/ODDRX1F.v
sim/prims/EHXPLLL.v
sim/prims/USRMCLK.v
sim/prims/DCCA.v
sim/prims/BB.v
sim/prims/OFS1P3DX.v
sim/prims/IFS1P3DX.v
sim/prims/TBUF.v
sim/prims/DP16KD.v
sim/prims/MULT18X18D.v
