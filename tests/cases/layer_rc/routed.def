VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layer_rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
NETS 48 ;
- n0 + ROUTED M1 ( 2000 2000 ) VIA12 ( 4952 * ) VIA23 ( * 4771 ) VIA34 ( 8186 * ) ;
- n1 + ROUTED M1 ( 2900 2000 ) VIA12 ( 8532 * ) VIA23 ( * 3091 ) VIA34 ( 9125 * ) VIA45 ( * 9818 ) ;
- n2 + ROUTED M1 ( 3800 2000 ) VIA12 ( 8489 * ) VIA23 ( * 3842 ) VIA34 ( 11484 * ) VIA45 ( * 8616 ) ;
- n3 + ROUTED M1 ( 4700 2000 ) VIA12 ( 5475 * ) VIA23 ( * 10613 ) VIA34 ( 7233 * ) ;
- n4 + ROUTED M1 ( 5600 2000 ) VIA12 ( 6207 * ) VIA23 ( * 3708 ) VIA34 ( 9759 * ) VIA45 ( * 7133 ) ;
- n5 + ROUTED M1 ( 6500 2000 ) VIA12 ( 7372 * ) VIA23 ( * 6243 ) VIA34 ( 8115 * ) VIA45 ( * 10757 ) ;
- n6 + ROUTED M1 ( 7400 2000 ) VIA12 ( 11177 * ) VIA23 ( * 3268 ) VIA34 ( 17950 * ) ;
- n7 + ROUTED M1 ( 8300 2000 ) VIA12 ( 13232 * ) VIA23 ( * 4328 ) VIA34 ( 15060 * ) VIA45 ( * 9494 ) ;
- n8 + ROUTED M1 ( 2000 7500 ) VIA12 ( 7439 * ) VIA23 ( * 8813 ) VIA34 ( 12166 * ) VIA45 ( * 13609 ) ;
- n9 + ROUTED M1 ( 2900 7500 ) VIA12 ( 6449 * ) VIA23 ( * 8612 ) VIA34 ( 8260 * ) ;
- n10 + ROUTED M1 ( 3800 7500 ) VIA12 ( 4481 * ) VIA23 ( * 9981 ) VIA34 ( 6853 * ) VIA45 ( * 13414 ) ;
- n11 + ROUTED M1 ( 4700 7500 ) VIA12 ( 6181 * ) VIA23 ( * 9729 ) VIA34 ( 10857 * ) VIA45 ( * 12256 ) ;
- n12 + ROUTED M1 ( 5600 7500 ) VIA12 ( 10489 * ) VIA23 ( * 10761 ) VIA34 ( 11333 * ) ;
- n13 + ROUTED M1 ( 6500 7500 ) VIA12 ( 11564 * ) VIA23 ( * 10878 ) VIA34 ( 14614 * ) VIA45 ( * 11676 ) ;
- n14 + ROUTED M1 ( 7400 7500 ) VIA12 ( 12187 * ) VIA23 ( * 8828 ) VIA34 ( 16810 * ) VIA45 ( * 9316 ) ;
- n15 + ROUTED M1 ( 8300 7500 ) VIA12 ( 13670 * ) VIA23 ( * 11174 ) VIA34 ( 17736 * ) ;
- n16 + ROUTED M1 ( 2000 10000 ) VIA12 ( 7873 * ) VIA23 ( * 17305 ) VIA34 ( 14240 * ) VIA45 ( * 19878 ) ;
- n17 + ROUTED M1 ( 2900 10000 ) VIA12 ( 7014 * ) VIA23 ( * 17724 ) VIA34 ( 9976 * ) VIA45 ( * 20179 ) ;
- n18 + ROUTED M1 ( 3800 10000 ) VIA12 ( 6135 * ) VIA23 ( * 13245 ) VIA34 ( 11861 * ) ;
- n19 + ROUTED M1 ( 4700 10000 ) VIA12 ( 6999 * ) VIA23 ( * 11641 ) VIA34 ( 11704 * ) VIA45 ( * 14100 ) ;
- n20 + ROUTED M1 ( 5600 10000 ) VIA12 ( 10202 * ) VIA23 ( * 18411 ) VIA34 ( 13015 * ) VIA45 ( * 24386 ) ;
- n21 + ROUTED M1 ( 6500 10000 ) VIA12 ( 10476 * ) VIA23 ( * 15017 ) VIA34 ( 15464 * ) ;
- n22 + ROUTED M1 ( 7400 10000 ) VIA12 ( 8299 * ) VIA23 ( * 12234 ) VIA34 ( 12492 * ) VIA45 ( * 15659 ) ;
- n23 + ROUTED M1 ( 8300 10000 ) VIA12 ( 9951 * ) VIA23 ( * 15904 ) VIA34 ( 11196 * ) VIA45 ( * 23549 ) ;
- n24 + ROUTED M1 ( 2000 15500 ) VIA12 ( 6305 * ) VIA23 ( * 22709 ) VIA34 ( 6626 * ) ;
- n25 + ROUTED M1 ( 2900 15500 ) VIA12 ( 8674 * ) VIA23 ( * 17071 ) VIA34 ( 14937 * ) VIA45 ( * 21642 ) ;
- n26 + ROUTED M1 ( 3800 15500 ) VIA12 ( 8794 * ) VIA23 ( * 20940 ) VIA34 ( 11580 * ) VIA45 ( * 26635 ) ;
- n27 + ROUTED M1 ( 4700 15500 ) VIA12 ( 7868 * ) VIA23 ( * 23937 ) VIA34 ( 12618 * ) ;
- n28 + ROUTED M1 ( 5600 15500 ) VIA12 ( 9637 * ) VIA23 ( * 16926 ) VIA34 ( 16518 * ) VIA45 ( * 17692 ) ;
- n29 + ROUTED M1 ( 6500 15500 ) VIA12 ( 9011 * ) VIA23 ( * 23567 ) VIA34 ( 14721 * ) VIA45 ( * 29007 ) ;
- n30 + ROUTED M1 ( 7400 15500 ) VIA12 ( 8232 * ) VIA23 ( * 16794 ) VIA34 ( 14221 * ) ;
- n31 + ROUTED M1 ( 8300 15500 ) VIA12 ( 11136 * ) VIA23 ( * 23101 ) VIA34 ( 13467 * ) VIA45 ( * 28971 ) ;
- n32 + ROUTED M1 ( 2000 18000 ) VIA12 ( 5460 * ) VIA23 ( * 23985 ) VIA34 ( 5644 * ) VIA45 ( * 31690 ) ;
- n33 + ROUTED M1 ( 2900 18000 ) VIA12 ( 6982 * ) VIA23 ( * 24123 ) VIA34 ( 8358 * ) ;
- n34 + ROUTED M1 ( 3800 18000 ) VIA12 ( 9104 * ) VIA23 ( * 20218 ) VIA34 ( 13148 * ) VIA45 ( * 20700 ) ;
- n35 + ROUTED M1 ( 4700 18000 ) VIA12 ( 6787 * ) VIA23 ( * 23009 ) VIA34 ( 7846 * ) VIA45 ( * 29057 ) ;
- n36 + ROUTED M1 ( 5600 18000 ) VIA12 ( 7928 * ) VIA23 ( * 24819 ) VIA34 ( 11130 * ) ;
- n37 + ROUTED M1 ( 6500 18000 ) VIA12 ( 10867 * ) VIA23 ( * 19620 ) VIA34 ( 12229 * ) VIA45 ( * 23299 ) ;
- n38 + ROUTED M1 ( 7400 18000 ) VIA12 ( 10990 * ) VIA23 ( * 22852 ) VIA34 ( 12111 * ) VIA45 ( * 29563 ) ;
- n39 + ROUTED M1 ( 8300 18000 ) VIA12 ( 12126 * ) VIA23 ( * 22861 ) VIA34 ( 17912 * ) ;
- n40 + ROUTED M1 ( 2000 23500 ) VIA12 ( 5702 * ) VIA23 ( * 29678 ) VIA34 ( 11294 * ) VIA45 ( * 36921 ) ;
- n41 + ROUTED M1 ( 2900 23500 ) VIA12 ( 6316 * ) VIA23 ( * 27580 ) VIA34 ( 7552 * ) VIA45 ( * 28259 ) ;
- n42 + ROUTED M1 ( 3800 23500 ) VIA12 ( 5543 * ) VIA23 ( * 26278 ) VIA34 ( 7443 * ) ;
- n43 + ROUTED M1 ( 4700 23500 ) VIA12 ( 10394 * ) VIA23 ( * 27622 ) VIA34 ( 10492 * ) VIA45 ( * 31594 ) ;
- n44 + ROUTED M1 ( 5600 23500 ) VIA12 ( 10726 * ) VIA23 ( * 26787 ) VIA34 ( 12878 * ) VIA45 ( * 29096 ) ;
- n45 + ROUTED M1 ( 6500 23500 ) VIA12 ( 6833 * ) VIA23 ( * 26186 ) VIA34 ( 10265 * ) ;
- n46 + ROUTED M1 ( 7400 23500 ) VIA12 ( 12079 * ) VIA23 ( * 29849 ) VIA34 ( 17074 * ) VIA45 ( * 34488 ) ;
- n47 + ROUTED M1 ( 8300 23500 ) VIA12 ( 11210 * ) VIA23 ( * 25856 ) VIA34 ( 16866 * ) VIA45 ( * 32894 ) ;
END NETS
END DESIGN
