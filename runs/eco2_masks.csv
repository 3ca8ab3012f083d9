layer,name,shapes_old,shapes_new,xor,differs,base
1/0,Activ.drawing,3201895,3201895,0,no,yes
5/0,GatPoly.drawing,2397005,2397005,0,no,yes
6/0,Cont.drawing,8822613,8822613,0,no,yes
8/0,Metal1.drawing,5030786,5030798,22,yes,no
8/2,Metal1.pin,970380,970380,0,no,no
8/25,Metal1.text,647766,647766,0,no,no
8/29,Metal1.res,424,424,0,no,no
10/0,Metal2.drawing,2696032,2695928,3310,yes,no
10/2,Metal2.pin,1922728,1922728,0,no,no
10/25,Metal2.text,875624,875624,0,no,no
10/29,Metal2.res,524480,524480,0,no,no
14/0,pSD.drawing,756000,756000,0,no,yes
16/0,DigiBnd.drawing,159248,159248,0,no,no
19/0,Via1.drawing,1587089,1587101,191,yes,no
25/0,SRAM.drawing,112896,112896,0,no,no
29/0,Via2.drawing,914269,914256,646,yes,no
30/0,Metal3.drawing,1132640,1132639,1631,yes,no
30/2,Metal3.pin,994295,994295,0,no,no
30/25,Metal3.text,451447,451447,0,no,no
30/29,Metal3.res,265216,265216,0,no,no
31/0,NWell.drawing,472616,472616,0,no,yes
49/0,Via3.drawing,429872,429897,139,yes,no
50/0,Metal4.drawing,101731,101812,305,yes,no
50/2,Metal4.pin,1248,1248,0,no,no
50/25,Metal4.text,1248,1248,0,no,no
63/0,TEXT.drawing,2181316,2181316,0,no,no
66/0,Via4.drawing,206141,206153,32,yes,no
67/0,Metal5.drawing,45267,45286,43,yes,no
99/31,Recog.diode,2164,2164,0,no,no
125/0,TopVia1.drawing,22350,22350,0,no,no
126/0,TopMetal1.drawing,11311,11311,0,no,no
126/2,TopMetal1.pin,68,68,0,no,no
126/25,TopMetal1.text,2,2,0,no,no
189/4,prBoundary.boundary,209149,209149,0,no,no
