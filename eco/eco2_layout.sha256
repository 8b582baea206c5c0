f1fe8c0812e4f3b3b1efac0c81376c140dc7710c0d5d81fc3b6c09c3e7d2a1c7  build/eco2/final.def
