VERSION 5.8 ;
DESIGN bad ;
END DESIGN
