Slice: floorplan at 58% utilization
===================================

The first full-size slice routed clean and met timing, but its utilization
was 39.6% against the 58% target.  The cause is the size of the logic: the
RTL at ``PATHS`` = 16 synthesizes to 20,197 cells and 3,482 um2 of cells,
where the plan had assumed 65,000 cells and 10,400 um2.  The 17 macros in one
row with their pin channels need about 178 um of core width, so at 1.5 to 1
the cells could fill no more than about 41% of the core.

The outline is now set from the measured area: (4,775 + 1.14 x 3,482) / 0.58
gives about 15,100 um2, a core of 150.3 x 100.4 um.  A single row no longer
fits that width, so the outermost columns at both ends stand in stacks of two
on the core edge, as few as make the row fit: two stacks at each end, 17
macros in 13 places.  The pin channels are 2.27 um for each macro edge that
faces them and are closed to the placer; the macros block only M1 to M4, so
channel signals also use M5 and M6 over the macro edges.  Cost units stay
fenced in front of their columns.

Other arrangements were tried in trial builds (two full rows, stacks at one
end, the rate macro moved west, no fences).  Those that reached the final
stage gave 58.0 to 59.5% utilization and +17 to +39 ps of setup slack; they
were not kept, and their stage figures were not recorded beyond the final
reports of the trial folders.

=====================  ==================  ==================
Figure                 One row (before)    End stacks (after)
=====================  ==================  ==================
Core                   183.2 x 122.6 um    150.3 x 100.4 um
Utilization, final     39.6%               59.3%
Cells, final           25,957              27,414
Setup WNS, final (SS)  +43.5 ps            +24.8 ps (stage C)
Stage T / W slack      above 60 ps / 51.6  81.7 ps / 89.7 ps
Hold WNS, final (FF)   +12.8 ps            +12.1 ps
Router violations      0                   0
=====================  ==================  ==================

Figures come from the flow's final reports with four threads.  Sign-off's
whole run on the new layout passed every check it judges, with the static
drop on both rails within the slice's 0.5% share; the record check passed
once runs/signoff.csv held the run's figures.

The worst path is now in stage C, from the bypass register through the
bypass merge and the byte sum into a cost register, because the fan-back of
the bypass to the 16 cost units is longer across the stacked ends.
