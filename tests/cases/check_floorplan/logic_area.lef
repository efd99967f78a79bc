# Logic area of the check case, a hand-written view
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO logic_area
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 702.48 BY 702.18 ;
END logic_area

END LIBRARY
