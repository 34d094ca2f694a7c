run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-synth-1,synthesis,,,,,,3353
tile-place-1,placement,32.9,0.0,10.9,0.10,,3566
tile-place-2,placement,-0.1,-0.5,12.5,0.10,,
tile-place-3,placement,-1.3,,13.3,0.10,,
tile-place-4,placement,11.8,0.0,19.1,0.10,,3575
tile-place-5,placement,12.3,0.0,15.3,0.10,,3323
tile-pdn-1,power grid,11.8,0.0,19.1,0.10,,3575
top-synth-1,synthesis,,,,,,3224
top-place-1,placement,-973.4,-111985.9,,,,5343
top-place-2,placement,-425.6,-11422.2,14.9,,,4381
top-place-3,placement,-542.5,-14661.7,-7.9,0.19,,4362
top-synth-2,synthesis,,,,,,3229
top-place-4,placement,76.3,0.0,-8.0,0.20,,4366
top-place-5,placement,65.4,0.0,-7.1,0.20,,4322
tile-cts-1,clock tree,18.0,0.0,7.9,,,3896
tile-grt-1,global route,-13.8,-30.9,8.3,0.00,,3896
tile-grt-2,global route,13.1,0.0,8.0,0.00,,3897
tile-route-1,detailed route,7.2,0.0,4.5,0.00,0,3897
top-place-6,placement,49.0,0.0,-8.2,,,4353
top-cts-1,clock tree,-61.8,-63.1,8.1,,,5165
top-grt-1,global route,-71.0,-71.0,5.7,0.00,,5234
top-route-1,detailed route,,,,,,
top-route-2,detailed route,,,,,,
top-synth-3,synthesis,,,,,,
top-place-7,placement,11.7,0.0,-7.9,,,4355
top-cts-2,clock tree,-4.6,-4.6,5.9,,,
top-grt-2,global route,-38.1,-44.2,-5.0,,,
tile-route-2,detailed route,11.7,0.0,9.5,0.00,0,3962
top-cts-3,clock tree,1.6,0.0,5.8,,,
top-grt-3,global route,8.2,0.0,0.0,0.00,,
top-route-2,detailed route,,,,,51,
top-eco-1,routed repair,8.3,,-13.2,,55,
top-grt-4,global route,-2.0,,-77.8,,,
tile-signoff-3,sign-off,11.7,0.0,9.5,0.00,0,3962
top-route-3,clock tree,-9.3,-9.4,7.8,,,
top-route-3,global route,-18.6,-63.7,-47.7,0.00,,
top-grt-6,global route,-8.9,-8.9,4.0,,,
top-route-3,detailed route,-53.8,-541.0,-25.8,,4,
top-route-3,routed repair,-1.3,-1.3,-8.5,,26,
top-route-3,final,-2.2,-2.2,-8.0,,26,79364
tile-signoff-4,detailed route,12.0,0.0,10.0,,0,
tile-signoff-4,sign-off,12.0,0.0,10.0,,0,3962
top-grt-7,clock tree,-27.6,-34.3,4.5,,,
top-grt-7,global route,-79.2,-155.4,4.3,0.00,,
top-route-4,placement,-26.0,-52.0,7.9,,,
top-route-4,clock tree,-38.7,-260.0,-4.3,,,
top-route-4,global route,-43.6,-215.8,5.9,0.00,,
top-route-4,detailed route,-41.3,-126.0,-4.5,,0,
top-route-4,routed repair,-21.0,-21.0,15.0,,948,
top-route-4,final,-42.2,-131.7,-6.5,,0,
top-grt-8,global route,-136.3,-1371.9,6.3,,,
make-signoff-1,tile final,,,,,0,
top-eco-2,routed repair round 1,-19.6,-56.3,7.1,,0,
top-eco-2,routed repair round 2,-42.7,-141.5,6.9,,0,
top-eco-2,final,-42.6,-140.7,6.8,,0,
make-signoff-2,global route,-32.7,-206.2,7.7,,,
top-grt-9,global route,-41.0,-421.9,0.8,,,
top-grt-10,global route,-30.0,-148.7,0.2,,,
make-signoff-3,tile final,,,,,0,
make-signoff-3,global route,-38.0,-273.3,-0.5,,,
make-signoff-3,detailed route,-44.5,-149.4,0.1,,0,
make-signoff-3,routed repair,-26.5,-181.8,5.7,,6,
make-signoff-3,sign-off,-24.3,-170.7,0.5,,6,106997
top-grt-11,A global route,-23.5,-76.3,2.7,,,
top-grt-11,B global route,-70.5,-75.2,-7.9,,,
top-grt-11,C global route,-67.7,-115.0,1.4,,,
top-grt-11,D global route,10.9,0.0,7.0,,,78695
make-signoff-4,tile final,,,,,0,
make-signoff-4,global route,-30.0,-148.7,0.2,,,
make-signoff-4,detailed route,-31.0,-61.8,-1.0,,0,
make-signoff-4,routed repair,-6.2,-14.9,5.2,,0,
make-signoff-4,sign-off,-6.2,-14.1,6.3,,0,106997
top-grt-12,global route,-49.4,-255.1,1.1,,,78881
top-cts-3,tree (tile balance),,,,,,
top-grt-13,A global route,-21.9,-115.3,-13.9,,,78745
top-grt-13,B global route,0.8,0.0,5.3,,,78732
top-cts-4,A global route,5.0,0.0,4.6,,,78715
top-cts-4,B global route,-9.6,-49.6,1.6,,,78675
make-signoff-5,tree,-27.1,-130.6,3.5,,,
make-signoff-5,global route,-28.2,-28.2,-1.0,,,78724
make-signoff-5,detailed route,-45.0,-147.6,-5.9,,0,
make-signoff-5,routed repair,-8.4,-8.4,-1.5,,0,
make-signoff-5,sign-off,-8.8,-8.8,-1.5,,0,106997
top-route-5,global route,-9.6,-49.6,1.6,,,78675
top-route-5,detailed route,-14.9,-355.7,-5.5,,0,
top-eco-3,routed repair,-40.2,-744.5,5.3,,0,
top-eco-3,sign-off,-40.2,-744.5,6.6,,0,106997
top-cts-5,A global route,3.8,0.0,3.6,,,
top-cts-5,B global route,9.3,0.0,3.6,,,
top-route-6,clock tree,,-188.9,2.2,,,
top-route-6,global route,10.7,0.0,-3.0,,,
top-route-6,detailed route,1.6,0.0,-6.1,,0,
top-route-6,routed repair,-1.7,-2.8,4.2,,0,
top-route-6,sign-off,-1.7,-2.8,4.2,,0,106997
top-route-7,clock tree,-51.1,-233.9,2.2,,,
top-route-7,global route,1.7,0.0,4.3,,,
top-route-7,detailed route,-23.6,-35.8,-7.1,,0,
top-route-7,routed repair,-3.6,-3.6,-1.2,,0,
top-route-7,sign-off,-3.3,-3.3,-1.2,,0,106997
top-eco-4,routed repair,-4.5,-4.5,1.1,,0,
top-route-8,clock tree,-53.7,-145.2,3.3,,,
top-route-8,global route,11.6,0.0,-3.1,,,
top-route-8,detailed route,18.6,0.0,0.1,,0,
top-route-8,routed repair,7.2,0.0,4.3,,0,
top-route-8,sign-off,6.9,0.0,4.3,,0,106997
make-signoff-6,tile sign-off,12.0,0.0,10.0,,0,3962
make-signoff-6,tree,-53.7,-145.2,3.3,,,
make-signoff-6,global route,11.6,0.0,-3.1,,,
make-signoff-6,detailed route,18.6,0.0,0.1,,0,
make-signoff-6,routed repair,7.2,0.0,4.3,,0,
make-signoff-6,sign-off,6.9,0.0,4.3,,0,106997
eco1-trials,placement (patch by structure),5.7,0.0,4.3,,,
eco1-trials,detailed route (patch by structure; stopped),,,,,8000,
eco1-route-1,placement (patch by function),5.6,0.0,4.3,,,
eco1-route-1,detailed route,-130.4,-2728.1,4.9,,0,
eco1-route-1,routed repair,-65.0,-1121.9,5.0,,0,
make-signoff-7,placement,-26.1,-51.3,,,,
make-signoff-7,tree,-50.5,-2001.5,3.0,,,
make-signoff-7,global route,1.0,0.0,4.2,,,
make-signoff-7,detailed route,-18.8,-134.9,-10.0,,0,
make-signoff-7,routed repair (first round; stopped),3.1,0.0,1.3,,0,
make-signoff-8,routed repair,4.3,0.0,6.9,,0,
make-signoff-8,sign-off,4.3,0.0,7.8,,0,106997
make-signoff-9,tree,-42.6,-126.1,3.7,,,
make-signoff-9,global route,2.6,0.0,1.3,,,
make-signoff-9,detailed route,5.0,0.0,-12.8,,0,
make-signoff-9,routed repair,12.6,0.0,2.0,,1,
make-signoff-9,touch-up,12.9,0.0,2.5,,0,
make-signoff-9,sign-off,13.8,0.0,2.5,,0,106997
top-eco-5,global route (weight inputs' margin in it too),-19.7,-166.1,0.5,,,
top-eco-5,routed repair with 20 ps on the weight inputs (first round as estimated; its route stopped),12.6,0.0,8.0,,1906,
top-eco-5,tile stages and stage clean-up without repair (route),,,,,0,
make-signoff-10,tree,-42.6,-126.1,3.7,,,
make-signoff-10,global route,2.6,0.0,1.3,,,
make-signoff-10,detailed route,5.0,0.0,-12.8,,0,
make-signoff-10,routed repair (first round as estimated; its route left 22 markers),12.2,0.0,8.0,,22,
make-signoff-11,tile sign-off,12.0,0.0,10.0,,0,3962
make-signoff-11,tree,-55.4,-150.6,2.2,,,
make-signoff-11,global route,10.3,0.0,3.7,0.00,,
make-signoff-11,detailed route,-8.7,-8.7,-6.0,,0,
make-signoff-11,routed repair,14.6,0.0,5.5,,0,
make-signoff-11,sign-off,16.7,0.0,5.5,,0,106997
