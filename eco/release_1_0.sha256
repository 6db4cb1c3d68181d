# sha256 of release 1.0's bank and top, the ECO's start; written by make eco-start-list
d32e50adff792a6cad043940c7ec86fe34ea3ada19deea5fcdcdac3d28722635  build/uoc_bank/6_1_eco.def
8a13c9d3af9bc902f86a3a5c4a5825ccea34ced6da2441b935a45a652e384850  build/uoc_bank/6_1_eco.v
ba0225cdc1e052ceef8da585c4873336bbfd7afd2a6dcf2ec1afc5d07f743651  build/uoc_top/6_1_eco.def
a83de69a8a178e08136ccacfa139b36b2d23d5b8e5b01c098781eedc36313436  build/uoc_top/6_1_eco.v
