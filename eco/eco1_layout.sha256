cbd8d846f3bc91a539702b21b608a99fc5afee2a1ed082f8d13c5b492086f53d  build/eco/final.def
