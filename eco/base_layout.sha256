0d43490453af1f2892fabe2f34df5d82c1058b671d5fdef8ed29255651ec7c59  build/route/final.def
