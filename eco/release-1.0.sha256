d129e796b3488b0e7e546dfb4c997bd7164998ada626f4525bd93a9b5cba3dbb  6_final.def
e3a832f027935dd60e38d337b16843d2cc5a9769a32aee151bea711380fc3325  6_final.v
